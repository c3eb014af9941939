# Tunnel inner-header validator

The tunnel inner-header validator checks the inner IPv4 or IPv6 header of
tunnelled packets (VXLAN, NVGRE, IP in IP) for four 400G ingress pipes of a
gateway. Each pipe takes one header a cycle at 1.125 GHz and returns a
verdict, a reason code and a 336-bit inner flow key exactly 9 cycles later.
The block is built in ASAP7 as one hardened partition, `tiv_pipe`, placed
four times, and a top level, `tiv`, with the register-ring node, the binding
engine and the drop capture.

![Placed layout](doc/images/tiv_pipe_place.png)

## Results

Measured results against the targets are listed below. Each figure names the
run that made it (see `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells | about 26,000 | pending | |
| Top cells | about 14,000 | pending | |
| Placed setup WNS, `tiv_pipe`, SS | >= -44 ps | pending | |
| Placed setup WNS, `tiv`, SS | >= -44 ps | pending | |
| Verdicts per cycle (workload) | 4.0 | pending | |
| Latency | 9 cycles | pending | |

The design is not signed off: it has reached placement at both levels, and
the open items are listed in `signoff/pending`.

## Building and testing

The test command is `make ci`. It runs the lock comparison, the design and
testbench checks of sign-off on both levels, the partition's flow through
global placement with an equivalence check of its netlist, the early
sign-off checks of both levels, and the floorplan check.

`make signoff` rebuilds every level and runs the full sign-off. Required
tools: the machine's `signoff` command (sign-off), OpenROAD, Yosys,
Verilator and the tools listed in `tools/README.rst`, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: implementation plan, floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and their tests

# Tunnel inner-header validator

The tunnel inner-header validator checks the inner IPv4 or IPv6 header of
tunnelled packets (VXLAN, NVGRE, IP in IP) for four 400G ingress pipes of a
gateway. Each pipe takes one header a cycle at 1.125 GHz and returns a
verdict, a reason code and a 336-bit inner flow key exactly 9 cycles later.
The block is built in ASAP7 as one hardened partition, `tiv_pipe`, placed
four times, and a top level, `tiv`, with the register-ring node, the binding
engine and the drop capture.

![Placed partition](doc/images/tiv_pipe_place.png)

## Status

The design is not signed off. Both levels meet the placement timing target
and have been taken through the clock tree, routing and GDS. The
partition's whole sign-off run fails on the items listed in
`signoff/pending`. The top's whole sign-off run has not been completed:
its structure check fails on 12 undriven repair-buffer inputs, and its
clock tree misses the skew target by far. The RTL is not frozen.

## Results

Each figure names the run that made it. Runs P and T are layout runs in
`runs/README.rst`, S1 is the partition's first whole sign-off run
(`runs/flow-partition-route.rst`), and R1 the top's first route
(`runs/flow-top-route.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells, placed (taps aside) | about 26,000 | 25,403 (16 and 4 prefixes) | P3 |
| Top cells, placed (taps aside) | about 14,000 | 42,934 (30,147 after synthesis) | T3 |
| Block cells, placed | about 118,000 | 144,546 | P3, T3 |
| Placed setup WNS at SS, `tiv_pipe` | at least -44 ps | +18.5 ps, TNS 0 | P3 |
| Placed setup WNS at SS, `tiv` | at least -44 ps | -14.8 ps, TNS -44 ps | T3 |
| Routed setup and hold, `tiv_pipe` | 0 ps | +6.4 ps (SS), +1.8 ps (FF) | S1 |
| Clock insertion and skew, `tiv_pipe` | 250 ps and 40 ps | 203 ps and 26 ps (SS) | S1 |
| Routed setup and hold, `tiv` (own views) | 0 ps | +9.6 ps (SS), +5.2 ps (FF) | R1 |
| Clock insertion and skew, `tiv` (its registers and the partition pins) | 595 ps and 100 ps flat | 586 ps and 341 ps (SS, not flat) | R1 |
| Partition utilization | 53% | 53.9% placed, 55.8% routed | P3, S1 |
| Channels | at most 12 um | 11.952 um | T3 |
| SLVT share | at most 35% | 6.0% partition, 10.5% top, 7.3% block | P3, T3 |
| Static IR drop, `tiv_pipe` | at most 1% | 0.25% | S1 |
| M6 use over pipe 3 (review finding 13) | at most 80% | 74.1% (1,310 wires, 1,767 tracks) | T3 |
| Verdicts per cycle (workload) | 4.0 | 4.0 | bench |
| Latency | 9 cycles | 9 | bench |
| Line and branch coverage | 90% | 99.7% and 99.4% (top), 100% (partition) | bench |
| Mutants caught | 85% and 70% | top 29/30, 18/20; partition 27/30, 18/20 | bench |

The top is about twice the planned 14,000 cells. Most of it is the 90
loss counters of 24 bits, which count up to four records a cycle, and the
18 token buckets, which the plan's estimate did not count. The planned top
size is corrected to about 30,000 cells after synthesis and 43,000 placed,
and the block to about 145,000 placed cells. The partition meets its
planned size with the prefix counts at the upper end of their range.

## Building and testing

The test command is `make ci`. It takes the partition through placement
with its constraint, placement, supply and floorplan checks (each also run
on a bad case that it must reject), proves the placed netlist equal to the
RTL, runs sign-off's early checks on both levels, and runs sign-off's
design, testbench, coverage and mutant checks on both levels.

`make signoff` rebuilds every level and runs the full sign-off and the
project's own checks (`make own-checks`: scan shift, flat timing, clock
insertion and skew, Vt mix, utilization and channels of the final layout,
M6 track budget, four-state check after reset).

Required tools: the machine's `signoff` command, which is the project's
sign-off, OpenROAD, Yosys, Verilator and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the tools that `tools/README.rst`
lists for synthesis, layout, simulation and equivalence.

## Documents

- `doc/plan.rst`: implementation plan, floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and their tests
- `runs/README.rst`: table of layout runs and their records

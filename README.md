# Tunnel inner-header validator

The tunnel inner-header validator checks the inner IPv4 or IPv6 header of
tunnelled packets (VXLAN, NVGRE, IP in IP) for four 400G ingress pipes of a
gateway. Each pipe takes one header a cycle at 1.125 GHz and returns a
verdict, a reason code and a 336-bit inner flow key exactly 9 cycles later.
The block is built in ASAP7 as one hardened partition, `tiv_pipe`, placed
four times, and a top level, `tiv`, with the register-ring node, the binding
engine and the drop capture.

![Routed top level with its four partitions](doc/images/tiv_routed.png)

## Status

Both levels are signed off. `make layout` takes them from RTL to a merged
GDS, and the whole sign-off run of each gives SIGNOFF PASS: the partition
with 27 checks (run P5) and the top with 29 (run T8). The project's own
checks pass on both routed levels. Revision B, the ECO, is not started.

The RTL is frozen. From here an RTL change needs a reason from a report,
a review or a failing test.

The block's outline is 632.664 um by 159.840 um (101,125 um2): four
partitions of 122.688 um by 151.200 um at about 53% utilization, 4.320 um
port strips north and south, a 6.048 um west strip, three 11.952 um
channels and a 100.008 um east region for the capture memories.

## Results

Each figure names the run that made it and the commit that builds it.
Runs P and T are layout runs in `runs/README.rst`; figures after routing
are sign-off's unless marked as the project's own checks (own).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition cells (taps and fill aside) | about 26,000 | 25,403 placed, 28,793 routed | P3, P5 21097b2 |
| Top cells (taps and fill aside) | about 30,000 after synthesis | 30,140 after synthesis, 52,999 routed | T8 e6570ca |
| Block cells, routed | about 145,000 placed | 168,171 (144,546 placed) | P5, T8 e6570ca |
| Setup and hold, `tiv_pipe` | 0 ps | +3.7 ps (SS), +2.3 ps (FF) | P5 21097b2 |
| Setup and hold, `tiv` (partition views) | 0 ps | +32.5 ps (SS), +4.4 ps (FF) | T8 e6570ca |
| Flat setup and hold across the hierarchy | 0 ps | +30.6 ps (SS), +5.1 ps (FF), own | T8 e6570ca |
| Clock insertion and skew inside a partition | 250 ps and 40 ps | 218.5 ps and 23.8 ps (SS), own | P5 21097b2 |
| Clock insertion and skew, flat from `clk` | 595 ps and 100 ps | 467.9 ps and 40.7 ps (SS), own | T8 e6570ca |
| Clock arrival at the partition pins | 300 ps, within 20 ps | 243.8 to 253.2 ps, 9.4 ps apart (SS), own | T8 e6570ca |
| Partition utilization | 53% | 55.8% routed, own | P5 21097b2 |
| Channels | at most 12 um | 11.952 um, own | T8 e6570ca |
| SLVT share | at most 35% | 12.2% partition, 14.3% top, 12.9% flat, own | P5, T8 e6570ca |
| Static IR drop, `tiv_pipe` (at the top's via landings) | at most 1% | 0.33% | P5 21097b2 |
| Static IR drop, `tiv` (each copy at its own power) | at most 2% | 1.98% VDD, 1.72% VSS | T8 e6570ca |
| DRC and router violations | none beyond a stock block | 0 router violations, no DRC marker beyond a stock block's | P5, T8 e6570ca |
| M6 use over pipe 3 | at most 80% | 76.9% (1,310 wires, 1,704 tracks), own | T8 e6570ca |
| Free M6 tracks in the revision-B band | 344 | 480 of 516, own | T8 e6570ca |
| Scan shift through every chain | no bit lost | 0 lost, own | P5, T8 e6570ca |
| Control outputs after reset | none unknown | none, RTL and both netlists, own | P5, T8 e6570ca |
| Power at the workload (TT) | none set | 28.2 mW partition, 138.5 mW top with the four copies | P5, T8 e6570ca |
| Verdicts per cycle (workload) | 4.0 | 4.0 | bench |
| Latency | 9 cycles | 9 | bench |
| Line and branch coverage | 90% | 99.7% and 99.4% (top), 100% and 100% (partition) | bench |
| Mutants caught | 85% and 70% | 29/30 and 18/20 (top), 27/30 and 18/20 (partition) | bench |

The top is about twice the plan's first estimate of 14,000 cells. Most of
it is the 90 loss counters of 24 bits, which count up to four records a
cycle, and the 18 token buckets, which that estimate did not count. The
planned top size is corrected to about 30,000 cells after synthesis. The
routed counts include the clock trees, the 2,166 capture-bus repeaters and
the hold buffers. The partition meets its planned size with the prefix
counts at the upper end of their range.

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

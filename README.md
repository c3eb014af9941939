# Tunnel inner-header validator

The tunnel inner-header validator checks the inner IPv4 or IPv6 header of
tunnelled packets (VXLAN, NVGRE, IP in IP) for four 400G ingress pipes of a
gateway. Each pipe takes one header a cycle at 1.125 GHz and returns a
verdict, a reason code and a 336-bit inner flow key exactly 9 cycles later.
The block is built in ASAP7 as one hardened partition, `tiv_pipe`, placed
four times, and a top level, `tiv`, with the register-ring node, the binding
engine and the drop capture. Revision B is the same block with pipe 3's
verdict lane moved to the east edge and the lanes' outside budgets raised to
445 ps, made by an ECO script on the routed base. Release 1.1 adds spare
cells and decap to both levels and brings revision 1 of the fixed martian
ranges (the documentation prefixes, reported in `INFO[23:16]`) to the
routed partition as a metal-only ECO.

![Routed top level with its four partitions](doc/images/tiv_routed.png)

## Releases

Each release is built from its commit by one `make signoff` from a clean
checkout. Release 1.0 stays buildable from its own commit.

| Release | Commit | What changed | Runs | Sign-off |
|---|---|---|---|---|
| 1.0 | d43193e | base and revision B | P15, T18, B1 | SIGNOFF PASS at `tiv_pipe`, `tiv`, `tiv_pipe_revb`, `tiv_revb`, and `--release` on each |
| 1.1 (in work) | 52c0b91 | spare cells and decap in both levels, minimum input budgets of the partition, the partition's own testbench, revision 1 of the fixed ranges as a metal ECO of the partition (`tiv_pipe_eco1`, `tiv_eco1`, `tiv_revb_eco1`) | P16, T19, B2, E6 | not signed off: see below |

## Status

Release 1.1 is not signed off. One `make signoff SIGNOFF_FLAGS=--record`
ran from a clean checkout of 52c0b91 (runs P16, T19, B2 and E6), and these
are its verdicts.

| Configuration | Verdict | What failed |
|---|---|---|
| `tiv_pipe` | SIGNOFF PASS (27 checks) | |
| `tiv_pipe_revb` | SIGNOFF PASS (27 checks) | |
| `tiv_pipe_eco1` | SIGNOFF FAIL (26 passed) | setup -7.0 ps at SS on one base path from `u_aligner.header_r2[293]`; slew 0.355 ns at SS on one spare's input (limit 0.32 ns) |
| `tiv` | SIGNOFF FAIL (27 passed) | static IR drop 2.18% on VDD and 2.11% on VSS, over the top's 2% share |
| `tiv_eco1` | SIGNOFF FAIL (23 passed) | IR drop as `tiv`; the partition view's minimum period (913 ps); the partition's report (levels); lvs and drc found the base partition in the top's GDS, which this run did not merge again (fixed in d38a241; lvs passes on the merged GDS, the rest not rerun) |
| `tiv_revb` | SIGNOFF FAIL (28 passed, frozen among them) | IR drop 2.18% and 2.11%, as `tiv` |
| `tiv_revb_eco1` | SIGNOFF FAIL (24 passed) | as `tiv_eco1` |

The ECO itself holds: sign-off's frozen check passes with the placement,
the base layers, the clock tree, the ports, the pins and the outline kept
(0 cells added, removed, resized or moved, 996 nets rerouted), equivalence
proves the ECO's layout equal to the changed RTL's netlist (5,968
registers), and lvs, drc, IR drop, the bench, coverage and mutants pass.
What is left is timing on the base's paths that the patch loads.

Open items are listed below.

- The fixed-range ECO misses setup by 7.0 ps on one base path and slew by
  35 ps on one new net (sign-off, E6). The patch's gates that read the
  stage-2 header registers load nets of the checksum paths, which kept
  only single-digit slack in the base, and one gate drives a 134 um wire
  to its cone's cluster. The runs and their causes are in
  `runs/eco-fixed-ranges.rst`.
- The top's static IR drop is 2.18% on VDD and 2.11% on VSS against its
  2% share (T19). The partition's own testbench drives a header every
  cycle in its workload, so the partition reports 40.4 mW (28.4 mW of
  cells and 12 mW of memories) where the top's bench gave 28.2 mW in
  release 1.0, and each copy's current at the top grew with it. The grid
  is as in release 1.0.
- Revision B's own track check fails on the new top: the router left 2
  M6 shapes of the moved lane below the band over pipe 3 (B2), where the
  buses run. The lane's timing and every other check of revision B are as
  in the table.
- Because of the items above, the tops' configurations fail too:
  `tiv_eco1` and `tiv_revb_eco1` also see the ECO's partition view's
  minimum period of 913 ps, and the own flat timing with the ECO's
  partition gives -25.4 ps at SS. The own checks of every level pass but
  these and the track check of revision B.
- The drc check samples 42 of the partition's 208 windows a seed. Seeds 2
  and 3 on the ECO's partition each ran 42 more windows and found no
  violation. Seeds 2 and 3 on the top ran 205 more of its 1,024 windows
  each and found none.
- Two mutants of the partition (107, 109) survive its own bench as they
  survived the top's, and three survive at the top. Each is argued in the
  design review. The mutants check passes with them (30/30 and 18/20 in
  the partition, 29/30 and 18/20 at the top), so they are not on the
  pending list, which holds only checks that fail.
- `signoff/pending` lists every failing check of the release 1.1 build
  above with its figure and run, and the two own checks that fail.
- `tiv_pipe_revb` reads the base partition's files, and sign-off refuses a
  frozen table whose start is the final layout itself, so that level has
  none.
- Shift-mode timing is weak at both levels: with `scan_en` held at 1,
  the timer passes only the clock gates' falling edge, so most register
  clock pins get no rising clock in shift.

## Results

Each figure names its run and the commit that builds it (release 1.1:
52c0b91, runs P16, T19, B2 and E6; release 1.0: d43193e, runs P15, T18 and
B1). Figures after routing are sign-off's unless marked as the project's
own checks (own).

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Block cells as placed (taps and fill aside) | about 118,000 (specification); about 145,000 (corrected plan) | 152,187: 4 x 26,554 and 45,971, of which 4 x 1,188 and 2,234 spares (P16, T19) | 144,749 |
| Cells routed | none set | 29,940 partition, 48,042 top (P16, T19) | 27,034 and 45,305 |
| Spare cells | the change and one more of its size | 1,188 a partition in 12 cone and 29 join clusters, 2,234 at the top in 23 and 52 (P16, T19) | none |
| Decap | none set | 108 pF a partition, 200 pF in the top's rows, 633 pF in the block (TT, P16, T19) | none |
| Setup and hold, `tiv_pipe` | 0 ps | +6.2 ps (SS), +3.9 ps (FF) (P16) | +4.1 ps, +0.7 ps |
| Setup and hold, `tiv_pipe_eco1` | 0 ps | -7.0 ps (SS), +4.7 ps (FF) (E6) | |
| Changed paths of the ECO, setup at SS | 0 ps | +22.9, +41.5 and +83.3 ps; base +97.6, +91.6 and +129.8 ps, flow's timing (E6) | |
| Cells changed by the fixed-range ECO | metal only | 0 added, removed, resized or moved; 109 spares wired, 996 nets rerouted (E6) | |
| Clock latency of the partition's views, ECO against base | 0.8 ps (plan) | at most 0.77 ps, own (E6) | |
| Setup and hold, `tiv` | 0 ps | +36.2 ps (SS), +3.8 ps (FF) (T19) | +30.1 ps, +4.3 ps |
| Flat setup and hold across the hierarchy | 0 ps | +24.0 ps (SS), +7.8 ps (FF), own (T19) | +21.0 ps, +7.1 ps |
| Partition minimum input budgets against the top's earliest arrival at FF | margin of 0 | least margin 7.5 ps (`hdr_*`), 21.3 ps (`mnt_*`), own (T19) | not checked |
| Clock insertion and skew inside a partition | 250 ps and 40 ps | 205.9 ps and 29.6 ps (SS), own (T19) | 220.0 ps and 25.2 ps |
| Clock insertion and skew, flat from `clk` | 595 ps and 100 ps | 481.4 ps and 49.8 ps (SS), own (T19) | 475.5 ps and 38.1 ps |
| Partition utilization | 53% (window 53.0% to 55.2% at placement) | 54.6% placed, own (P16) | 53.9% |
| Static IR drop, `tiv_pipe` | at most 1% | 0.38% (P16) | 0.30% |
| Static IR drop, `tiv` | at most 2% | 2.18% VDD, 2.11% VSS (T19) | 1.52%, 1.47% |
| Power at the workload (TT) | none set | 40.4 mW partition on its own bench, 187.5 mW top with the four copies at that figure (P16, T19) | 28.2 mW on the top's bench, 138.1 mW |
| Line and branch coverage | 90% | 100% and 100% (partition, own bench), 99.7% and 99.4% (top) | 99.7% and 99.4% (top), 100% and 100% (partition) |
| Mutants caught | 85% and 70% | 30/30 and 18/20 (partition, own bench), 29/30 and 18/20 (top) | 29/30 and 18/20 (top), 30/30 and 18/20 (partition) |

## Building and testing

The test command is `make ci`. It takes the partition through placement
with its constraint, placement, supply and floorplan checks (each also run
on a bad case that it must reject), proves the placed netlist equal to the
RTL, runs sign-off's early checks on both levels, and runs sign-off's
design, testbench, coverage and mutant checks of both levels at both
revisions of the fixed ranges (`tiv_pipe`, `tiv`, `tiv_pipe_eco1`,
`tiv_eco1`).

`make signoff` rebuilds both levels to GDS, makes revision B
(`make eco`) and the fixed-range ECO (`make eco1`), runs the full sign-off
of all seven configurations and the project's own checks of every level
(`make own-checks LEVEL=...` for `tiv`, `tiv_revb`, `tiv_pipe_eco1`,
`tiv_eco1` and `tiv_revb_eco1`: scan shift, flat timing, clock insertion
and skew, Vt mix, floorplan and utilization, M6 track budget, four-state
check after reset, the ECO's changed cells, and the partition's minimum
input budgets against the top). `make eco1` also compares the ECO's
clock nets and views with the base's and times the changed paths, and
`make eco1-picture` draws the partition with its spares. `make handoff`
collects the views of both revisions under `build/handoff`.

![Partition after the fixed-range ECO: spare clusters, and the spares that the ECO took](doc/images/tiv_pipe_eco1_spares.png)

![Revision B's east edge, with the moved verdict lane's resized drivers marked](doc/images/tiv_revb_east.png)

Required tools: the machine's `signoff` command, which is the project's
sign-off, OpenROAD, Yosys, Verilator, KLayout and ngspice (for the decap
table, `scripts/decap_capacitance.py`), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 kit in `$PDK_ROOT`,
and the tools that `tools/README.rst` lists for synthesis, layout,
simulation and equivalence.

## Documents

- `doc/plan.rst`: implementation plan, floorplan, clocking, revision B,
  spare cells and decap, and the fixed-range ECO
- `doc/interface.rst`: ports, registers and behaviour
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: review findings, their tests, and the surviving
  mutants
- `runs/README.rst`: table of layout runs and their records

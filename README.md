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
routed partition as a metal-only ECO. Release 1.2 times scan shift at
every register in any timer: the shift constraints hold the scan flops'
enables rather than the `scan_en` port, and the own checks count, in each
mode, the registers that get a rising clock edge and the scan inputs that
are timed. Release 1.3 keeps the router's crosstalk cures in the
partition, which changes no cell or wire there, and hands off the
partition after the fixed-range ECO with both tops merged with it.
Release 1.4 mends the register ring's clock crossing, so that no reset
changes a held register that the other side can take, and lays the top
out again.

![Routed top level with its four partitions](doc/images/tiv_routed.png)

## Releases

Each release is built from its commit by one `make signoff` from a clean
checkout. Earlier releases stay buildable from their own commits.

| Release | Commit | What changed | Runs | Sign-off |
|---|---|---|---|---|
| 1.0 | d43193e | base and revision B | P15, T18, B1 | SIGNOFF PASS at `tiv_pipe`, `tiv`, `tiv_pipe_revb`, `tiv_revb`, and `--release` on each |
| 1.1 | 9c3c69d | spare cells and decap in both levels, minimum input budgets of the partition, the partition's own testbench, revision 1 of the fixed ranges as a metal ECO of the partition (`tiv_pipe_eco1`, `tiv_eco1`, `tiv_revb_eco1`) | P19, T23, B7, E22 | SIGNOFF PASS on all seven configurations with every own check, and `--release` on each |
| 1.2 | 6459c21 | shift constraints under which every register gets a rising shift clock, clock edge counts in the own checks, the flow's shift report, the partition's views among every top stage's inputs | P21, T25, B9, E24 | SIGNOFF PASS on all seven configurations, each run with `--release`, with every own check |
| 1.3 | edabbd0 | the partition's stages keep the router's crosstalk cures (the top alone turns them off), the hand-off delivers revision 1 of the fixed ranges (`tiv_pipe_eco1`, `tiv_eco1`, `tiv_revb_eco1`) and is held to their sign-off by its own check | P24, T27, B11, E27 | SIGNOFF PASS on all seven configurations, each run with `--release`, with every own check and the hand-off check |
| 1.4 | d200036 | the ring crossing's response and request registers are not loaded during their domain's reset, the bench's reset tests hold the crossing to it, the top and revision B are laid out again, and the sign-off record is written again | P27, T30, B14, E29 | SIGNOFF PASS on all seven configurations, each run with `--release`, with every own check and the hand-off check |

## Status

Release 1.4 is built from d200036. One `make signoff
SIGNOFF_FLAGS=--release` ran from a clean checkout of d200036 (runs P27,
T30, B14 and E29, 2 h 31 min), so each sign-off run, with its own folder,
was a release run. These are the verdicts.

| Configuration | Verdict |
|---|---|
| `tiv_pipe` | SIGNOFF PASS (28 checks, release) |
| `tiv_pipe_revb` | SIGNOFF PASS (28 checks, release) |
| `tiv_pipe_eco1` | SIGNOFF PASS (29 checks, release, frozen among them) |
| `tiv` | SIGNOFF PASS (29 checks, release) |
| `tiv_eco1` | SIGNOFF PASS (29 checks, release) |
| `tiv_revb` | SIGNOFF PASS (30 checks, release, frozen among them) |
| `tiv_revb_eco1` | SIGNOFF PASS (30 checks, release, frozen among them) |

Every own check passes on the five levels (48 in all), the hand-off
check passes on the three folders and rejects both of its bad cases, and
`make signoff` ends without error. The verdict lines are in
`runs/release-1-4-signoff.txt`, and the builds in the run record
"Release 1.4 build".

The register ring's clock crossing no longer changes a held register
that the other side can take. During a main reset the response register
was loaded with RETRY and zero data, so a read that the main side had
acknowledged just before the reset could be rewritten while the ring
side took it; and during a ring reset the node's held request was loaded
without a request, so that with `clk` below its rated frequency a write
presented during the reset took effect. Neither register is now loaded
during its domain's reset. The top's bench sweeps a main reset over each
`clk` cycle of a read and holds every RETRY for a main reset to leave at
once or after the reset has ended, and its ring-reset test ends with
`clk` at 10 ns; each fails on the RTL without its mend (design review,
finding 12). The top and revision B were laid out again from the changed
netlist; the partition's layouts are those of release 1.3 byte for byte.
The top's setup slack fell from +53.9 to +35.3 ps and its cell area
rose 2.4%, so `runs/signoff.csv` was written again for the tops (run
record "Release 1.4 build", section 3). No ECO script or patch became
unneeded: revision B and the fixed-range ECO ran again by their scripts.

The partition keeps the router's crosstalk cures, and only the top, which
places the partitions, turns them off, because there they buffered nets
into and over the hardened partitions (`tools/README.rst`). The
partition's stages had run with the cures off too. With them on, the
partition's databases and views, and the fixed-range ECO on it, are equal
byte for byte to a build with them off (P22 and E25 on edabbd0, P23 and E26 on 3b1156f, run
record "Release 1.3 build", section 1), so the sign-off figures of
release 1.3 equal those of release 1.2. The flow checks that CI runs fail
where the partition's placed database or its stages' settings turn the
cures off.

`make handoff` now delivers the logic of the release: the partition after
the fixed-range ECO (revision 1, `INFO[23:16]` = 1) and both tops merged
with it, each with its views and `SHA256SUMS`. Its check holds every
folder to the files that its sign-off configuration reads. Hand-offs of
releases 1.1 and 1.2 held the revision-0 partition.

Scan shift is now timed at every register in any timer. Release 1.1 held
`scan_en` at 1 at its port in shift, which also held the clock gates'
test enable; the stock timer then drops the gate's rising arc, and only
807 of the partition's 5,984 register clock pins (5,719 of 32,225 flat)
got a rising shift clock there (P19, T23, commit 9c3c69d). Sign-off and the flat check, whose timers
keep the arc, timed every scan input on 1.1 too. The shift constraints
now hold the scan flops' enables instead, and the own checks count in
each mode the registers with a rising edge, the held enables and the
timed scan inputs, in the flat timing and in the stock timer (run record
"Scan shift timing"). The count of the gates' test enables that
`scan_en` reaches came after the release build (5d4b9b6) and passes on
its layouts.

Two builds of the top that differed (T20, T21) came from a top placed
against an earlier build of the partition's views: the top's placement
stages did not list the views among their inputs, and now do. Three
builds of both levels side by side (D1 to D3, from e0e3487) and the
clean builds of 1.1 and 1.2 (T23, T25) gave the same databases byte for
byte through global route.

Closed since release 1.3: the ring crossing's held registers during a
reset (above).

Open items are listed below.

- The drc check samples windows, so no run covers the whole die. On the
  build of 9c3c69d, seeds 2 and 3 on the ECO's partition each ran 42 of
  its 208 windows, and on the top (`tiv`) 205 of its 1,024; none found
  a violation. The draws overlap: with the default draw, the three
  together covered 94 of the partition's 208 windows and 345 of the
  top's 1,024 (`scripts/drc_windows.py`); the rest of each die has not
  been through the deck.
- Two mutants of the partition (107, 109) survive its own bench as they
  survived the top's, and four survive at the top (3, 91, 99 and 107).
  Each is argued in the design review. The mutants check passes with
  them (30/30 and 18/20 in the partition, 29/30 and 17/20 at the top;
  P27, T30). The top's 107 came with the ring crossing's mend, which
  made the node's copy of the response register equal to it.
- The tops' power in `runs/signoff.csv` (187.1 to 187.9 mW) is that of
  the layouts of release 1.1 to 1.3: it was not written again, because
  the partitions' sign-off reports were missing in the build that wrote
  the file. The release build's record check passed against it (187.3
  mW at `tiv`).
- `tiv_pipe_revb` reads the base partition's files, and sign-off refuses a
  frozen table whose start is the final layout itself, so that level has
  none.
- The change from shift to capture is timed at the scan flops of `clk`
  only. The 164 flops of `ring_clk` take the scan enable across the
  crossing bound, which the flat check leaves out.

## Results

Each figure names its run and the commit that builds it (release 1.4:
d200036, runs P27, T30, B14 and E29; release 1.3:
edabbd0, runs P24, T27, B11 and E27, whose sign-off figures equal release
1.2's; release 1.2:
6459c21, runs P21, T25, B9 and E24; release 1.1: 9c3c69d, runs P19, T23,
B7 and E22, and 7d7b3ee, runs P18, T22, B6 and E13; release 1.0:
d43193e, runs P15, T18 and B1). The layouts of P21, T25, B9 and E24 are
byte for byte those of P19, T23, B7 and E22, and P19's, T23's and B7's
those of P18, T22 and B6, and the partition's layouts of P27 and E29
those of P24 and E27, so the partition's figures of those runs hold for
release 1.4 too. The top and revision B of release 1.4 were laid out
again (T30, B14). Figures after routing are sign-off's unless marked as the
project's own checks (own) or the flow's.

| Target | Limit | Release 1.4 | Release 1.0 |
|---|---|---|---|
| Block cells as placed (taps and fill aside) | about 118,000 (specification); about 145,000 (corrected plan) | 151,412: 4 x 26,554 and 45,196, of which 4 x 1,188 and 2,234 spares (P18, T30) | 144,749 |
| Cells routed | none set | 29,940 partition, 47,123 top (P18, T30) | 27,034 and 45,305 |
| Spare cells | the change and one more of its size | 1,188 a partition in 12 cone and 29 join clusters, 2,234 at the top in 23 and 52 (P18, T30); the ECO used 181 of the partition's, 1,007 left (E22) | none |
| Decap | none set | 108.1 pF a partition, 198.3 pF in the top's rows, 630.7 pF in the block at TT; 93.9, 172.1 and 547.6 pF at SS; 128.5, 235.9 and 749.8 pF at FF (P21, T30) | none |
| Setup and hold, `tiv_pipe` | 0 ps | +6.2 ps (SS), +3.9 ps (FF) (P18) | +4.1 ps, +0.7 ps |
| Setup and hold, `tiv_pipe_eco1` | 0 ps | +6.4 ps (SS), +4.2 ps (FF) (E22) | |
| Changed paths of the ECO, setup at SS | 0 ps | +51.0, +45.6 and +85.6 ps; base +97.6, +91.6 and +129.8 ps, flow's timing (E22) | |
| Cells changed by the fixed-range ECO | metal only | 0 added, removed, resized or moved; 181 spares wired (109 gates, 27 inverter pairs, 18 buffers), 332 nets routed again, no clock net rewired (E22) | |
| Clock latency of the partition's views, ECO against base | 0.8 ps (plan) | 0.22 ps (SS), 0.19 ps (TT), 0.18 ps (FF), own (E22); 2.36 ps in E13 | |
| Setup and hold, `tiv` | 0 ps | +35.3 ps (SS), +3.1 ps (FF) (T30) | +30.1 ps, +4.3 ps |
| Setup and hold, `tiv_eco1` | 0 ps | +35.3 ps (SS), +3.1 ps (FF) (T30, E29) | |
| Setup and hold, `tiv_revb` and `tiv_revb_eco1` | 0 ps | +24.8 ps and +26.3 ps (SS), +3.1 ps (FF) (B14, E29) | |
| Shift setup and hold, `tiv_pipe` and `tiv_pipe_revb` | 0 ps | +4,957.0 ps (SS), +3.9 ps (FF) (P21) | |
| Shift setup and hold, `tiv_pipe_eco1` | 0 ps | +4,948.7 ps (SS), +4.2 ps (FF) (E24) | |
| Shift setup and hold, `tiv`, `tiv_eco1`, `tiv_revb` and `tiv_revb_eco1` | 0 ps | +543.8 ps (SS), +3.1 ps (FF) (T30, B14, E29) | |
| Flat shift setup and hold across the hierarchy | 0 ps | +536.3 ps (SS), +7.8 ps (FF); the clock gates' test enables +2,547.8 ps and +277.3 ps; the enables of the scan flops of `clk` with the case off +2,527.7 ps and +20.9 ps, own (T30) | |
| Register clock pins with a rising shift clock | every register | 5,984 of 5,984 in the partition, 32,225 of 32,225 flat, in the stock timer and in the flat check (P21, T30); 807 and 5,719 in the stock timer under the 1.1 shift constraints, own (P21, T25) | |
| Hold buffers that reach scan inputs only | none set | 520 in the partition (31.3 um2, 0.17% of its core), 377 at the top (25.0 um2), the flow's (P21, T30) | |
| Flat setup and hold across the hierarchy | 0 ps | +23.1 ps (SS), +7.8 ps (FF) (T30); with the ECO's partition +17.4 ps and +7.8 ps, own (T30, E29) | +21.0 ps, +7.1 ps |
| Partition minimum input budgets against the top's earliest arrival at FF | margin of 0 | least margin 5.0 ps (`hdr_*`), 12.6 ps (`mnt_*`), own (T30) | not checked |
| Clock insertion and skew inside a partition | 250 ps and 40 ps | 205.9 ps and 29.6 ps (SS), own (T30) | 220.0 ps and 25.2 ps |
| Clock insertion and skew, flat from `clk` | 595 ps and 100 ps | 462.0 ps and 43.9 ps (SS), own (T30) | 475.5 ps and 38.1 ps |
| Partition utilization | 53% (window 53.0% to 55.2% at placement) | 54.6% placed, own (P18) | 53.9% |
| Static IR drop, `tiv_pipe` | at most 1% | 0.37% (P18) | 0.30% |
| Static IR drop, `tiv` | at most 2% | 1.73% VDD, 1.68% VSS (T30); 1.74% VDD, 1.69% VSS with the ECO's partition (T30, E29) | 1.52%, 1.47% |
| Power at the workload (TT) | none set | 40.4 mW partition on its own bench, 187.3 mW top with the four copies at that figure (P18, T30) | 28.2 mW on the top's bench, 138.1 mW |
| Line and branch coverage | 90% | 100% and 100% (partition, own bench), 99.7% and 99.4% (top, T30) | 99.7% and 99.4% (top), 100% and 100% (partition) |
| Mutants caught | 85% and 70% | 30/30 and 18/20 (partition, own bench), 29/30 and 17/20 (top, T30) | 29/30 and 18/20 (top), 30/30 and 18/20 (partition) |

## Building and testing

The test command is `make ci`. It takes the partition through placement
with its constraint, placement, supply and floorplan checks (each also run
on a bad case that it must reject), proves the placed netlist equal to the
RTL, runs sign-off's early checks on both levels, and runs sign-off's
design, testbench, coverage and mutant checks of both levels at both
revisions of the fixed ranges (`tiv_pipe`, `tiv`, `tiv_pipe_eco1`,
`tiv_eco1`). The flow and the four sign-off runs go side by side with
fixed job counts (14 cores in all), each console in `build/ci`. A clean
run of commit 1513034 with an empty HOME took 12 min 29 s on an otherwise
idle machine.

`make signoff` rebuilds both levels to GDS, makes revision B
(`make eco`) and the fixed-range ECO (`make eco1`), runs the full sign-off
of all seven configurations and the project's own checks of every level
(`make own-checks LEVEL=...` for `tiv`, `tiv_revb`, `tiv_pipe_eco1`,
`tiv_eco1` and `tiv_revb_eco1`: scan shift, flat timing, clock edges and
scan enables by mode in the stock timer, clock insertion and skew, Vt mix, floorplan and utilization, M6 track budget, four-state
check after reset, the ECO's changed cells, and the partition's minimum
input budgets against the top). `make eco1` also compares the ECO's
clock nets and views with the base's and times the changed paths, and
`make eco1-picture` draws the partition with its spares and
`make eco-picture` revision B's east end. `make handoff`
collects the release's levels under `build/handoff` and holds them to
their sign-off configurations (`make handoff-check`).

![Partition after the fixed-range ECO: spare clusters, and the spares that the ECO took](doc/images/tiv_pipe_eco1_spares.png)

![Revision B's east end, with the moved verdict lane's nets in yellow and its resized drivers in red](doc/images/tiv_revb_east.png)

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

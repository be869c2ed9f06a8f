# Doorway-PIM

Doorway-PIM is one slice of the SDH-to-OTN pointer interworking mapper. It takes two STM-16
streams from the SDH framer as 32-bit words at 77.76 MHz, interprets the 32 AU-4 pointers,
extracts up to eight VC-4-4c (or two VC-4-16c) into elastic stores of 16 two-port SRAMs, and
answers the ODTU multiplexer's requests with GMP-distributed 16-byte words and JC bytes for
the eight tributary slots of one ODU2, at one answer per 136.08 MHz core cycle. It also
carries the egress demapper's 144-bit bus across the slice in two register stages. The block
is closed flat in IHP SG13G2 as the level `pim`. The ECO revision `pim_eco`, for the final top
floorplan, raises the ODTU budgets to 50% and moves the pass-through exit to the south edge.

![routed block](runs/final.png)

The base block of run release-9b, drawn from its database: the 16 SRAMs in two columns of face-to-face
pairs, labelled by bank (B) and word (W), with the pin edge of each macro drawn dark, and the standard
cells coloured by unit. Gates without a hierarchical name are given the unit of the registers they
connect to. The SDH streams enter on the west edge and pass the pointer interpreters, payload
extractors and write queues of the west strip into the four pin channels; words leave through the read
control, GMP distributor and Cm engine of the east strip to the ODTU pins on the east edge. Supply
stripes and signal wires are not drawn.

## Targets and results

RTL from commit 0891f17, scripts from commit e4fcb88, from runs release-9 and release-9b
(runs/release_7.rst). Release-9, one `make signoff` of 339ed00 in a clean clone, built the base
block to GDS and through both post-route repair rounds. Release-9b ran the closing fix of e4fcb88,
`make layout-image` and `make signoff-checks` on release-9's second-round block: the base's sign-off
and own checks, the ECO revision with its sign-off and own checks, and the views of both. The
scripts of 339ed00 and e4fcb88 differ only in the closing fix. "Sign-off" means the `signoff`
command's own check; the other figures are the project's own scripts.

| Target | Required | Base (pim) | ECO (pim_eco) |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV | 7.348 ns, 0.22 ns uncertainty | +0.284 ns (sign-off) | +0.284 ns (sign-off) |
| sdh_clk, pclk setup; shift mode | 12.86 ns, 20 ns; 40 ns | met (sign-off) | met (sign-off) |
| Hold, fast corner, both modes | >= 0 | +0.043 ns (sign-off) | +0.051 ns (sign-off) |
| ODTU port budgets | 40% base, 50% ECO | met (sign-off) | met at 50% (sign-off) |
| Slew, capacitance, fanout | none over | none (sign-off) | none (sign-off) |
| core_clk insertion delay, slow / fast | <= 3.0 ns | 2.707 / 1.287 ns (skew script) | 2.707 / 1.287 ns (skew script) |
| core_clk register skew, slow / fast | <= 0.6 ns | 0.446 / 0.298 ns (skew script) | 0.446 / 0.298 ns (skew script) |
| Port registers from the mean arrival | within 0.3 ns | +0.079 / -0.041 ns (skew script) | +0.079 / -0.041 ns (skew script) |
| Capture clock after B_CLK | 0 to 0.3 ns | 0.143 to 0.178 ns slow, 0.058 to 0.087 ns fast (skew script) | 0.143 to 0.178 ns slow, 0.058 to 0.087 ns fast (skew script) |
| DRC (main rules), LVS, antennas | clean | clean (sign-off) | clean (sign-off) |
| Static IR drop per rail | <= 3% | VDD 0.209%, VSS 0.174% (sign-off ir) | VDD 0.209%, VSS 0.174% (sign-off ir) |
| Die area (goal) | 4,075,000 to 4,116,000 um2 | 4,115,876 um2 (sign-off goals) | frozen outline |
| Size | about 31,000 cells (ceiling 62,000) | 30,916 logic cells (sign-off size) | 30,916 logic cells (sign-off size) |
| Utilization at start, aspect | 52%, 1.6:1 | 52.2%, 1.597 (floorplan check) | frozen |
| Scan | 8 chains within 10%, shift simulation | 8 chains of 885 or 886 flops, shift simulation passes | shift simulation passes, no new flop (disturbed-cell check) |
| Latency, throughput | <= 8 cycles, one answer per cycle | 7 cycles, 100% (sign-off bench) | same RTL |
| Equivalence to the RTL; to the frozen RTL | proved | pass (sign-off equiv) | pass, and frozen 9 of 9 (sign-off) |
| Disturbed standard cells | <= 4% (ECO) | | 4 of 47,013 (0.01%) (own check) |
| Exit pins | west edge (base), west half of the south edge (ECO) | west edge (floorplan check) | west half of the south edge (floorplan check) |
| Mutants, coverage | sign-off's bars | pass, 29 of 30 and 19 of 20 in control logic, 100% lines and branches (sign-off) | pass, the same (sign-off) |
| Power, workload at the typical corner | | 50.88 mW (sign-off power) | 50.97 mW (sign-off power) |

## Release

Release 2.0 is commit e4fcb88, with the databases and views of runs release-9 and release-9b
(runs/release_7.rst). Both revisions are signed off: sign-off gave SIGNOFF PASS for `pim` (28
checks) and for `pim_eco` (29 checks, frozen 9 of 9, equivalence to the frozen RTL), the project's
own checks pass on both blocks, the views of both are built and checked, and `signoff run --release`
then gave SIGNOFF PASS on both configurations (29 and 30 checks). The lock check does not apply in the release clone, which
has no locked copy beside it. `runs/signoff.csv` is recorded from release-9b. Release 2.0 carries
the five RTL repairs of 0891f17: JC words by ITU-T G.709 Annex D, no pointer or payload read before
the first frame pulse after an sdh reset, LOP at the eighth NDF-enabled pointer in a row, an
overflow found when the writer's lead passes 3072 bytes between requests, and a snapshot copy that
an sdh reset leaves alone. Release 1.0 (commit 4b3c217) has those defects and is superseded.

It was not built by one `make signoff`, as the release run should be. Release-9, the one-piece run
of 339ed00, failed the base's sign-off on two register clock pins at 159.75 ps against 150 ps at the
typical corner, behind one leaf buffer whose flops span 540 um. The closing fix was changed to give
such a buffer the next size (e4fcb88), and every step from the closing fix on then ran in
release-9b. Before it, release-7 (`make signoff` of 0891f17) stopped in the closing fix on a resized
flop that could not be legalized among locked neighbours (changed in a7ab601), and release-7b failed
both revisions on the fanout of five clock buffers behind the Cm engine's gate, which the repairs
had brought to 548 flops (clock tree script changed in 339ed00).

Release-10, one `make signoff` of d23623e (the scripts of e4fcb88) in a clean clone on a new machine,
built both revisions in 108 min. Both passed sign-off (setup +0.282 ns, hold +0.026 ns base and
+0.050 ns ECO) and `signoff run --release`, and every own check passed except the skew script at the
slow corner: insertion delay 3.134 ns against 3.0 ns and skew 0.881 ns against 0.6 ns, on both
revisions. The late flops sit behind the bank gate of tributary 7, a gate of one size that drove a
0.18 pF net to a head buffer placed 200 um away at the centre of its leaves. The clock tree script
now puts the head at the gate when the gate lies more than 50 um from that centre (9c7112b). Release
2.0 stays with release-9b's block, whose skew figures meet the targets.

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the full-size RTL with all
16 macros and the five repairs of 0891f17, the self-checking bench (twelve runs, 18.7 s of
simulation in the function check of 0891f17, runs/release_7.rst) with a test of each repair that
fails on the RTL before it, mutation and coverage, constraints for both modes, the floorplan with
the outline frozen as numbers, placement, clock trees, routing, post-route repair and the closing
fix, the base revision's sign-off and own checks, the ECO revision's sign-off and own checks, and
the hand-off views of both revisions (GDS, netlists, LEF, Liberty at three corners each written in
its own session, SPEF, SDC, pin order file), built with sign-off's parasitics and passing their own
consistency check (913 arcs in each Liberty view), all in run release-9b. CI (`.ci/run`) passed on a
clean clone of 1a9cde6 with an empty HOME in 5 min 13 s, on seven pinned cores.

Open:

- The release was not built by one `make signoff` run (section Release). Release-9, the one-piece
  run of 339ed00, failed the base's sign-off on the clock slew of two pins, and release-7b before it
  on the fanout of five clock buffers (runs/release_7.rst). Release-10, the one-piece run of the
  scripts of e4fcb88, passed sign-off and `--release` on both revisions but missed the insertion
  delay (3.134 ns) and skew (0.881 ns) targets at the slow corner behind a clock gate far from its
  head buffer. The clock tree change of 9c7112b that addresses it has not been laid out to the end:
  release-11, its one-piece run, brought the routed base block before repair from 3.510 to 2.607 ns
  of slow insertion delay, against release-10 at the same step, and was stopped in the second repair
  round. A one-piece run of it is the next release run.
- Hold at the fast corner is +0.043 ns on the base, against +0.050 ns in release-7b, because the two
  leaf buffers that the closing fix enlarged clock their flops earlier, and the fix does not repair
  hold.
- A rebuild is known to repeat only with the same environment, make command and thread count: the
  flow runs with address space layout randomization off, since global placement followed the heap's
  addresses, and those still move with the size of the environment (runs/repeat.rst). It was shown
  byte for byte through global route, not through detailed routing. Every other rebuild is a new
  block that needs its own sign-off.
- The kit's extra DRC rules have not run on the blocks of the repaired RTL. Runs on release-2's base
  block and on fix-trial-2's block were stopped unfinished, the second with seven of nine parts
  written and no marker in them. They ran clean on fix-2's block (862 rules, runs/drc_extra.rst), and
  sign-off's release leaves them out above 10,000 cells.
- The longest base paths run from the synchronized write pointers into the fill and check logic of
  the read control (+0.284 ns in release-9b, from `check_index` through the pointer difference to
  `check_passed`). Release-6 missed by 0.007 ns on the write-pointer decode, with the synchronizers
  placed in the west strip about 1,470 um from it. Placing the synchronizers at the east end would
  shorten these paths at their cause. That is not done.
- Sign-off's mutant check lists two survivors at 6fc6d03: 22 is equivalent, and 6 needs 8,192
  negative justifications of one tributary, out of the bench's reach (tests/README.rst, section
  Surviving mutants).
- Weaknesses found and not mended: the disturbed-cell check does not count a pin swap as a disturbed
  cell; the bench's catch of two control mutants depends on scenario offsets (runs/bench_time.rst);
  the bench checks the snapshot through an sdh reset at one reset time, 42.2 ns after the
  acknowledge, and a run of eight NDF-enabled pointers only from NORM, never from AIS
  (tests/README.rst); the bench's data check does not notice when a tributary's pause outlasts its
  history of 131,072 bytes (about 13.9 frames of a VC-4-4c), so a scenario keeps such pauses shorter
  and the bench would report a false data error beyond them; the reference model
  has no sdh reset, so the wait for a frame pulse after it is checked by the bench alone; the
  handed-off SDC sources the `signoff` command's helper for `at_mean_arrival`; the LEF abstract
  carries no antenna figures, so the top must place diodes at the block's pins (integration notes,
  section Antenna figures).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `pim` |
| `model/` | reference model in Python and the case generator |
| `tb/` | self-checking testbench |
| `tests/cases/` | bench scenarios written by `model/gen_cases.py` (generated, committed with it) |
| `tests/reset_xcheck/` | four-state reset simulation in Icarus |
| `tests/floorplan_check/` | floorplan and scan target check on the placed or routed database |
| `tests/scan_shift/` | shift simulation through every chain of the routed netlist (Icarus) |
| `tests/disturbed_cells/` | share of standard cells that the ECO adds, moves or resizes, and its new flops' clocks and chains |
| `tests/clock_skew/` | insertion delay, skew, port registers and capture windows of core_clk |
| `tests/views_check/` | the hand-off views held to each other (ports, directions, pin edges and layers) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `eco/` | ECO revision: the stage script, the south-edge pins, the functional constraints at the ECO's budgets, `eco.mk` |
| `flow/` | flow settings and Tcl scripts by stage (floorplan, pins, grid, scan, placement, clock tree, routing, post-route repair, pictures, hand-off views) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 (standard library, and the KLayout module of `$PYTHON_EXE`
for the layout picture) and the IHP SG13G2 PDK
with its SRAMs under `$PDK_ROOT`. Nothing else is installed.

## Test command

    .ci/run

which runs `make ci`: the model's self-test, `signoff run signoff/pim.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, and the flow through global
placement with its checks, `signoff run --early` on the placed database and the floorplan
check. It took 5 min 13 s on a clean clone of 1a9cde6 with an empty HOME, on seven pinned cores.

Other targets: `make synth`, `make floorplan`, `make place` (through detailed placement, with
the timing report and picture), `make route-trial` (a trial global route of the placement),
`make cts` and `make skew` (the clock tree and the project's skew script), `make route` and
`make finish` (routing, fill, final report and GDS), `make repair` (two rounds of post-route
repair against sign-off's parasitics and the closing fix), `make fix` (the closing fix alone, which
only resizes cells: upsizing for setup to a 0.25 ns margin, and the next size, or a buf_4 where the
family has none, for a driver over its capacitance or slew limit; it runs twice, the second time on
sign-off's extraction of the first),
`make final-checks` (skew and insertion delay on the routed block, the
scan shift simulation, the floorplan and scan check, the model self-test and the four-state
reset simulation), `make model` (regenerates the bench cases), and `make views` and `make views-eco`
(the hand-off views of each revision, integration notes, section Hand-off views).

`make eco` builds the ECO revision in `build/pim/eco` from the base's final database
(`ECO_BASE`, the repaired block by default) and the parasitics that sign-off extracted from it
(`ECO_SPEF`, `build/signoff/parasitics`). `make eco-checks` runs the disturbed-cell check, the
skew script at both corners, the scan shift simulation and the floorplan check on it, and
`signoff run signoff/pim_eco.toml --out build/signoff_eco` signs it off.

`make signoff` rebuilds the base from an empty build folder to GDS, repairs it after routing
(`make repair`), runs `signoff run signoff/pim.toml --record` in both modes at every corner and the
project's own checks, builds the ECO revision on the result (`make eco`), signs it off with
`signoff/pim_eco.toml` and runs its own checks (`make eco-checks`), and builds the hand-off views of
both revisions from sign-off's parasitics. Every step after the base's GDS, also run alone by `make
signoff-checks`, runs whatever the others give, and the target exits non-zero if anything failed. The
base part took 2 h 43 min on eight cores in release-1, and the steps from the closing fix on took
2 h 12 min in release-2, beside the release run of the base. The whole of release-4 took 4 h 51 min,
with other runs beside it for most of that time, and release-6 took 3 h 26 min on a nearly idle
machine. On the faster machine of the repaired RTL's runs, release-9 reached GDS in 40 min and the
end of the closing fix in 1 h 45 min, and in release-9b the closing fix took 24 min and every step
after it 41 min.

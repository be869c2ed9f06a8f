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

The base block of run release-12, drawn from its database: the 16 SRAMs in two columns of face-to-face
pairs, labelled by bank (B) and word (W), with the pin edge of each macro drawn dark, and the standard
cells coloured by unit. Gates without a hierarchical name are given the unit of the registers they
connect to. The SDH streams enter on the west edge and pass the pointer interpreters, payload
extractors and write queues of the west strip into the four pin channels; words leave through the read
control, GMP distributor and Cm engine of the east strip to the ODTU pins on the east edge. Supply
stripes and signal wires are not drawn.

## Targets and results

RTL and scripts from commit 6fc6d03, run release-12 (runs/release_7.rst): one `make signoff` in a
clean clone, which built the base block to GDS, repaired it after routing, signed it off and ran the
project's own checks, built the ECO revision on it with its sign-off and own checks, and wrote the
views of both. `signoff run --release` then passed on both revisions. "Sign-off" means the
`signoff` command's own check; the other figures are the project's own scripts.

| Target | Required | Base (pim) | ECO (pim_eco) |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV | 7.348 ns, 0.22 ns uncertainty | +0.239 ns (sign-off) | +0.239 ns (sign-off) |
| sdh_clk, pclk setup; shift mode | 12.86 ns, 20 ns; 40 ns | met (sign-off) | met (sign-off) |
| Hold, fast corner, both modes | >= 0 | +0.026 ns (sign-off) | +0.055 ns (sign-off) |
| ODTU port budgets | 40% base, 50% ECO | met (sign-off) | met at 50% (sign-off) |
| Slew, capacitance, fanout | none over | none (sign-off) | none (sign-off) |
| core_clk insertion delay, slow / fast | <= 3.0 ns | 2.524 / 1.208 ns (skew script) | 2.524 / 1.208 ns (skew script) |
| core_clk register skew, slow / fast | <= 0.6 ns | 0.284 / 0.221 ns (skew script) | 0.284 / 0.221 ns (skew script) |
| Port registers from the mean arrival | within 0.3 ns | +0.075 / +0.068 ns (skew script) | +0.075 / +0.068 ns (skew script) |
| Capture clock after B_CLK | 0 to 0.3 ns | 0.143 to 0.176 ns slow, 0.061 to 0.085 ns fast (skew script) | 0.143 to 0.176 ns slow, 0.061 to 0.085 ns fast (skew script) |
| DRC (main rules), LVS, antennas | clean | clean (sign-off) | clean (sign-off) |
| DRC, the kit's extra rules | clean | clean, 862 rules (drc-extra-3) | clean, 862 rules (drc-extra-4) |
| Static IR drop per rail | <= 3% | VDD 0.190%, VSS 0.201% (sign-off ir) | VDD 0.190%, VSS 0.201% (sign-off ir) |
| Die area (goal) | 4,075,000 to 4,116,000 um2 | 4,115,876 um2 (sign-off goals) | frozen outline |
| Size | about 31,000 cells (ceiling 62,000) | 30,877 logic cells (sign-off size) | 30,877 logic cells (sign-off size) |
| Utilization at start, aspect | 52%, 1.6:1 | 52.2%, 1.597 (floorplan check) | frozen |
| Scan | 8 chains within 10%, shift simulation | 8 chains of 885 or 886 flops, shift simulation passes | shift simulation passes, no new flop (disturbed-cell check) |
| Latency, throughput | <= 8 cycles, one answer per cycle | 7 cycles, 100% (sign-off bench) | same RTL |
| Equivalence to the RTL; to the frozen RTL | proved | pass (sign-off equiv) | pass, and frozen 9 of 9 (sign-off) |
| Disturbed standard cells | <= 4% (ECO) | | 6 of 46,487 (0.01%) (own check) |
| Exit pins | west edge (base), west half of the south edge (ECO) | west edge (floorplan check) | west half of the south edge (floorplan check) |
| Mutants, coverage | sign-off's bars | pass, 28 of 30 and 20 of 20 in control logic, 100% lines and branches (sign-off) | pass, the same (sign-off) |
| Power, workload at the typical corner | | 49.64 mW (sign-off power) | 49.72 mW (sign-off power) |

## Release

Release 2.1 is commit 6fc6d03, with the databases and views of run release-12
(runs/release_7.rst), one `make signoff` in a clean clone that ended with exit status 0 after
121 min on eight pinned cores. Both revisions are signed off: sign-off gave SIGNOFF PASS for `pim`
(28 checks) and for `pim_eco` (29 checks, frozen 9 of 9, equivalence to the frozen RTL), every one
of the project's own checks passed on both blocks, the views of both were built and checked, and
`signoff run --release` then gave SIGNOFF PASS on both configurations (29 and 30 checks). The lock
check does not apply in the release clone, which has no locked copy beside it. `runs/signoff.csv`
is recorded from release-12.

Release 2.1 carries the repair of the pointer interpreter in 6fc6d03: an NDF-enabled pointer no
longer takes a context out of LOP, which is left only on three equal new pointers or three AIS
indications. It also carries the five repairs of 0891f17 (JC words by ITU-T G.709 Annex D, no
pointer or payload read before the first frame pulse after an sdh reset, LOP at the eighth
NDF-enabled pointer in a row, an overflow found when the writer's lead passes 3072 bytes between
requests, and a snapshot copy that an sdh reset leaves alone). Release 2.0 (commit e4fcb88, runs
release-9 and release-9b) was assembled from a one-piece run and a second run of its closing fix,
and has the LOP defect; release 1.0 (commit 4b3c217) has all six defects. Both are superseded.

The release takes no script or patch beyond those that `make signoff` runs, and no repair of an
earlier run's database is carried over. Release-10 (`make signoff` of d23623e) passed sign-off on both revisions but
missed the insertion delay (3.134 ns) and skew (0.881 ns) targets at the slow corner behind a clock
gate 200 um from its head buffer, which the clock tree script of 9c7112b now places at the gate.
Release-11, the first run of that script, was stopped in its second repair round.

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the full-size RTL with all
16 macros, the five repairs of 0891f17 and the LOP repair of 6fc6d03, the self-checking bench (twelve
runs, 16.8 s of simulation in release-12's sign-off) with a test of each repair that fails on the RTL
before it, mutation and coverage, constraints for both modes, the floorplan with the outline frozen
as numbers, placement, clock trees, routing, post-route repair and the closing fix, the base
revision's sign-off and own checks, the ECO revision's sign-off and own checks, and the hand-off
views of both revisions (GDS, netlists, LEF, Liberty at three corners each written in its own
session, SPEF, SDC, pin order file), built with sign-off's parasitics and passing their own
consistency check (913 arcs in each Liberty view), all in the one `make signoff` run release-12.
The kit's extra DRC rules, which sign-off's release leaves out above 10,000 cells, ran clean on both
of release-12's blocks (862 rules, no marker, runs drc-extra-3 and drc-extra-4, runs/drc_extra.rst).
CI (`.ci/run`) passed on a clean clone of f6a047d with an empty HOME in 4 min 33 s, on seven pinned
cores.

Open:

- Hold at the fast corner is +0.026 ns on the base (+0.055 ns on the ECO revision), because the
  five leaf buffers that the closing fix enlarged clock their flops earlier, and the fix does not
  repair hold. It meets the target of 0 and leaves little margin.
- A rebuild is known to repeat only with the same environment, make command and thread count: the
  flow runs with address space layout randomization off, since global placement followed the heap's
  addresses, and those still move with the size of the environment (runs/repeat.rst). It was shown
  byte for byte through global route, not through detailed routing. Every other rebuild is a new
  block that needs its own sign-off.
- The density rules of the kit's DRC deck are not checked, and sign-off treats the SRAM macros as
  black boxes.
- The worst core_clk path of release-12 (+0.239 ns) runs from the read control's map register to
  tributary 5's read pointer. In release-9b the longest paths ran from the synchronized write
  pointers into the fill and check logic of the read control (+0.284 ns), and release-6 missed by
  0.007 ns on the write-pointer decode, with the synchronizers placed in the west strip about
  1,470 um from it. Placing the synchronizers at the east end would shorten those paths at their
  cause. That is not done.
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
check. It took 4 min 33 s on a clean clone of f6a047d with an empty HOME, on seven pinned cores.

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
signoff-checks`, runs whatever the others give, and the target exits non-zero if anything failed.
Release-12 took 2 h 1 min on eight pinned cores: GDS after 27 min, the repair rounds after 57 min,
the closing fix after 79 min, and the base's sign-off, own checks, the ECO revision and the views of
both in the rest. `signoff run --release` of each revision took 24 min more on four other cores.
Earlier machines were slower (release-6 took 3 h 26 min).

# Doorway-PIM

Doorway-PIM is one slice of the SDH-to-OTN pointer interworking mapper. It takes two STM-16
streams from the SDH framer as 32-bit words at 77.76 MHz, interprets the 32 AU-4 pointers,
extracts up to eight VC-4-4c (or two VC-4-16c) into elastic stores of 16 two-port SRAMs, and
answers the ODTU multiplexer's requests with GMP-distributed 16-byte words and JC bytes for
the eight tributary slots of one ODU2, at one answer per 136.08 MHz core cycle. It also
carries the egress demapper's 144-bit bus across the slice in two register stages. The block
is closed flat in IHP SG13G2 as the level `pim`.

![placed block](runs/place.png)

The placed block after detailed placement (run place-6): the 16 SRAMs in two
columns of face-to-face pairs, the SDH side in the west strip, read control, GMP and the Cm
engine in the east strip, capture and transport registers in the four pin channels.

## Targets and results

Figures come from the RTL of commit `fcb8c1a` with the flow scripts and bench of the commit that
adds this table (see `git log runs/README.rst`). Runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk setup at the slow corner, 5% OCV, 0.22 ns uncertainty | 7.348 ns (trial: WNS >= -0.37 ns at placement) | WNS +0.348 ns, TNS 0 at placement, ideal clocks; +0.077 ns after the first tree | place-6, cts-1 |
| sdh_clk, pclk setup at the slow corner | 12.86 ns, 20 ns | WNS +1.492 ns, +4.464 ns at placement | place-6 |
| One-cycle loop (read control) | closes in one core cycle | +0.348 ns slack at placement | place-6 |
| SRAM read to capture flops | closes in one core cycle, flops within 50 um of DOUT | +1.266 ns, every flop within 20.1 um | place-6 |
| Hold at the fast corner | >= 0 | core_clk +0.031 ns after the first tree and hold repair, placement parasitics | cts-1 |
| Size | about 31,000 cells (ceiling 62,000) | 29,428 logic cells at PTR_LANES = 8 (28,440 at 4) | synth-2 |
| Starting utilization, aspect | 52%, 1.6:1 | 51.9% (56.4% after placement and repair), 1.6:1 | place-6 |
| Metal5 tracks free over banks 0 and 1 | at least 60% | 83% | place-6 |
| Global routing | no overflow | 6,054 overflow in a trial route | place-6 |
| Latency, pin to pin | at most 8 core cycles | 7 (bench_max_latency_cycles) | sign-off bench, 11 runs |
| Throughput | one answer per core cycle | 100% (bench_answer_rate_pct) | sign-off bench, 11 runs |
| Mutants | 26 of 30 and 14 of 20 in control logic | 27 of 30, 19 of 20 (default draw) | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| core_clk skew, insertion delay | <= 0.6 ns, <= 3.0 ns | 0.794 ns, 3.467 ns at the slow corner (first stock tree, fails) | cts-1 |
| Port registers from the mean core_clk arrival | within 0.3 ns | +0.209 ns | cts-1 |
| Scan | every flop scanned, 8 chains | scan flops placed, chains not stitched | place-6 |
| Routing, DRC, LVS, IR drop | clean, 3% per rail | not run yet | |
| ECO revision | ODTU 50%, south exit, <= 4% cells | not started | |

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its generated
bench cases, the full-size RTL with all 16 macros, the self-checking bench (eleven runs, all
passing under sign-off), the mutation and coverage checks, the cell count and `PTR_LANES`, constraints for
the functional and shift modes, the floorplan, pin plan and power grid scripts, and placement
at 136.08 MHz with every clock met at the slow corner with ideal clocks. The cell count is
29,428 at the largest lane count, 5% under the estimate, so `PTR_LANES` stays at 8
(runs/synth_sizing.rst).

Open: the global-route overflow over the macro field (runs/place_3_6.rst), scan chain
stitching and the shift simulation, a clock tree that meets its skew and insertion-delay
targets (the first stock tree misses both, runs/cts_1.rst), routing, GDS and the full sign-off run, the IR-drop check of the grid (whose Metal5 stripes
lie over the macros only, runs/place_3_6.rst), the ECO revision and the hand-off views. The
block is not signed off. Open items are listed in `signoff/pending`.

The plan was changed in two places, each recorded in the design review document: the
tributary map travels from pclk to the core domain and from there to the sdh domain, so that
a presetn can never leave the two with different maps, and the justification history reaches
the Cm engine through the fill difference, which already contains every justification byte.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `pim` |
| `model/` | reference model in Python and the case generator |
| `tb/` | self-checking testbench |
| `tests/cases/` | bench scenarios written by `model/gen_cases.py` (generated, committed with it) |
| `tests/reset_xcheck/` | four-state reset simulation in Icarus |
| `tests/floorplan_check/` | floorplan and scan target check on the placed database |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl scripts (setup, floorplan, pins, grid, scan, placement) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 (standard library only) and the IHP SG13G2 PDK
with its SRAMs under `$PDK_ROOT`. Nothing else is installed.

## Test command

    .ci/run

which runs `make ci`: the model's self-test, `signoff run signoff/pim.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, and the flow through global
placement with its checks, `signoff run --early` on the placed database and the floorplan
check. It takes about 20 minutes.

Other targets: `make synth`, `make floorplan`, `make place` (through detailed placement, with
the timing report and picture), `make cts` and `make skew` (the first clock tree and the
project's skew script), `make model` (regenerates the bench cases).

Bench-time: the eleven bench runs brought under 30 s
===================================================

Sign-off runs the bench's eleven runs once for the bench check and again for every mutant and every
gate-level start, so all runs together must stay under 40 s. Measured with sign-off itself, pinned to
two cores while other jobs took the rest of the machine, they took 37.7 s at commit 0f2ae76::

    taskset -c 13,14 signoff run signoff/pim.toml --only lock,design,bench --out build/signoff_bench -j 2
    PASS  bench        16 of 16 items passed, 96 s
    figures: bench_answer_rate_pct=100 bench_max_latency_cycles=7 bench_cycles=93544
    "rtl_simulation_s": {"value": 37.741}

Verilator simulated 285 to 395 us of design time per second in every run, so the wall time follows
the simulated time, 11.38 ms in all. A profile of ``pointer_alarm`` (perf on sign-off's binary, and
gprof on a ``--prof-cfuncs`` build) gives the testbench's own processes about 6% of the time. The
rest is the design, the SRAM model (25%) and Verilator's scheduling, whose trigger evaluation is
dominated by the gated context clocks of the pointer interpreter. Cheaper checking code would
therefore gain little. The time went into simulated frames:

* Every run needs 292 us before a tributary is in service: three concatenation indications, one per
  frame, and the pointer in row 3 of frame 2. This is the specification's and stays.
* The steady and reset scenarios had offsets up to 782, which puts J1 at the end of the frame period.
  Writing starts at J1, so the read side of those tributaries became active 125 us after
  acquisition, in eight runs (twice in ``reset_sdh``).
* The pointer scenarios started every chain of events in frame 4 or later and left idle frames
  between chains: ``pointer_alarm`` ran 24 frames (2.97 ms), ``pointer_just`` 15 and ``vc16c`` 11,
  each waiting four frames after acquisition by three pointers before the first justification.
* In ``reset_sdh`` the chase of forced starts stalled for a server frame. The forced start of the
  two-slot tributary was given a short frame of 144 requests, which ends in the same cycle as the
  72 requests of the single-slot tributary forced just before it. The chase due at that start then
  found the two-slot tributary started less than 128 cycles ago and waited a server frame for the
  next one.

Fix
---

The scenarios were regenerated with ``make model``, and ``make model-check`` passes.

* steady and reset: offsets of 40 or less, so J1 lies in the first row of the period, except
  tributary 7 of reset at 391.
* just and vc16c: every pointer carries NDF in frame 0 and is accepted at once, so the first
  justification comes in frame 4 and the second in frame 8 (9 frames each). just keeps every event
  kind: increments and decrements across 782 and 0 on the same tributary, ignored early
  justifications after a change, unaccepted new values, an NDF jump and a move without NDF whose
  count an old pointer restarts. The third round of justifications is gone.
* alarm: every chain starts in frame 3 (17 frames). The AIS to LOP chain of a pointer context moved
  from tributary 7 to tributary 4, so tributary 4 no longer returns to service without a resync.
* The bench: the pointer runs take every frame of their case, since the cases now end in the frame
  after the last event, and a forced two-slot start runs 8 requests longer, so the chase in
  ``reset_sdh`` goes on at the next start. The ``registers`` run checks LOP at row 4 of frame 2
  instead of row 8.

A first mutant run, with offset 12 for tributary 6 of steady and 8 for tributary 7 of reset,
passed with 17 of 20 control mutants caught, against 19 before. Mutant 107 (the bypass that shows
a fault found one cycle earlier, on tributary 6) and mutant 90 (the two-slot flag of tributary 6 in
the Cm engine) had been caught only because requests and starts of ``underflow_overflow`` and
``reset_sdh`` met in the right cycles. With the same bench binary, offset 40 for tributary 6 and
391 for tributary 7 catch both again, while 12 or 100 for tributary 6 do not.

The end-of-run check of the pointer runs required 500 checked bytes from every tributary in service
over the last three frames. The shorter cases end sooner after the last return to service, so the
check now takes every tributary in service over the last two frames whose last frame has no skip.
It covers 7 of 8 tributaries in ``pointer_alarm`` (7 before), 8 in ``pointer_just`` and all 5 in
``vc16c``, as before. The demapper saw Cm change in 31 server frames of ``pointer_just``
(81 before). No check was removed, and the RTL was not changed.

Results
-------

The same command at commit 1007b52, with the cases and the bench of this change::

    PASS  bench        16 of 16 items passed, 91 s
    figures: bench_answer_rate_pct=100 bench_max_latency_cycles=7 bench_cycles=75239
    "rtl_simulation_s": {"value": 26.664}

The table compares that run with a run at 0f2ae76 started right after it, which gave 37.9 s (37.7 s
half an hour earlier).

.. list-table:: Bench runs, wall time under load and simulated time
   :header-rows: 1

   * - Run
     - Before (s)
     - Before (us)
     - After (s)
     - After (us)
   * - workload
     - 2.27
     - 687
     - 1.47
     - 553
   * - pointer_just
     - 6.52
     - 1852
     - 3.65
     - 1103
   * - pointer_alarm
     - 10.63
     - 2975
     - 5.73
     - 2100
   * - vc16c
     - 4.63
     - 1352
     - 3.97
     - 1102
   * - reset_sdh
     - 3.95
     - 1226
     - 2.89
     - 1034
   * - reset_core
     - 1.49
     - 560
     - 1.81
     - 493
   * - reset_apb
     - 1.47
     - 635
     - 1.85
     - 510
   * - back_to_back
     - 2.06
     - 569
     - 1.41
     - 451
   * - underflow_overflow
     - 1.93
     - 551
     - 1.55
     - 434
   * - registers
     - 1.17
     - 366
     - 0.94
     - 310
   * - map_change
     - 1.81
     - 610
     - 1.45
     - 478
   * - total (``rtl_simulation_s``)
     - 37.87
     - 11382
     - 26.66
     - 8568

Simulated time fell by 25%. Single runs vary with the load on the other cores, so ``reset_core``
and ``reset_apb`` took longer than before although they simulate less. The workload still reports
``answer_rate_pct`` 100 over its 2000 saturated cycles and ``max_latency_cycles`` 7.

Each run still fails on a fault. Three faults were put into scratch copies, never committed, and the
runs were repeated on each (the bench fault in six runs, the RTL faults in all eleven):

.. list-table:: Fault injection at commit 1007b52
   :header-rows: 1

   * - Fault
     - Runs that fail
     - Runs that pass
   * - bench: bit 0 of byte 26,000 of every tributary's expected stream inverted
     - workload, pointer_just, pointer_alarm, vc16c, reset_sdh, reset_core, all six that were run
     - none
   * - RTL: LOP after 7 invalid pointers instead of 8 (``pim_ptr``)
     - pointer_alarm
     - the other ten, which send no run of 7 invalid pointers
   * - RTL: bit 0 of response byte 5 inverted in data positions (``pim_gmp``)
     - all but registers
     - registers, which ends before any tributary is active

::

    f1 workload: BENCH FAIL test=workload at 370484000 ps: trib 2 request 425 (Cm 7310): data c9072dce7c5e0e38, expected c8072dce7c5e0e38 at stream byte 26000, fill about 1618
    f2 pointer_alarm: BENCH FAIL test=pointer_alarm at 1181196000 ps: trib 2 request 820 (Cm 7312): data 00000000000000, expected 0ba5657f903801 at stream byte 87413, fill about 985
    f3 reset_sdh: BENCH FAIL test=reset_sdh at 311560000 ps: trib 0: first data b6eb749ce6f0290590700fdf2994 after activation not found in the stream

A first try of the bench fault at byte 3,000 passed in every run: the read side of a tributary
starts near byte 22,700 of its stream, since the bytes sent before the tributary is in service are
never stored.

With the change, ``signoff run --only mutants`` passes with 28 of 30 mutants caught and 19 of 20 in
control logic, the same verdict for every drawn mutant as at 0f2ae76, and ``--only coverage``
passes with 807 of 807 lines and 353 of 353 branches.

Open
----

The checks that catch mutants 90 and 107 depend on the cycles in which the requests and starts of
``reset_sdh`` and ``underflow_overflow`` meet, which the scenario offsets move. A test that places
those requests on purpose would not depend on the offsets. Gate-level simulation was not run, since
this build folder holds no netlist, and sign-off's lock check failed on ``signoff/pim.limits.toml``,
which this change does not touch. The time of a loaded machine varies: the same binary ran between
170 and 570 us of design time per second during this work, so a single figure is good to about 10%.

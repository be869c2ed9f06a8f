Runs repeat-1 to repeat-4: why a rebuild did not repeat
=======================================================

Release-1 and signoff-5 placed byte-identical netlists and floorplans on the same pinned thread
count, and their global placements differed from the first iteration. These runs took the
floorplan of release-3 (a ``make signoff`` of 74de07f, stopped after about 20 minutes, past the clock
tree) and ran only the
flow's global placement step (``do-3_3_place_gp``) in scratch clones, to find what changes it.

Cause
-----

Two placements on one thread, in two clones with paths of equal length, already differed in the
conjugate-gradient start::

    [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00238990 HPWL: 10968389870
    [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00210029 HPWL: 10968412550

Threads are therefore not the cause. Some of OpenROAD's containers are ordered by pointer, so the
order of floating-point sums follows the heap addresses, and address space layout randomization
gives each run other addresses. With randomization turned off (``setarch -R``), the placement
repeated. It still follows the heap layout, which the size of the process environment moves,
since the Tcl interpreter copies the environment onto the heap. One more environment variable
changed it, and a clone at a path one character longer did not.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Randomization
     - What differs between the two runs
     - 3_3_place_gp.odb
   * - repeat-1
     - 1
     - on
     - nothing (two clones)
     - differs from iteration 1
   * - repeat-2
     - 1
     - off
     - nothing (two clones)
     - identical
   * - repeat-2
     - 1
     - off
     - clone path one character longer
     - identical
   * - repeat-2
     - 1
     - off
     - one more environment variable
     - differs from iteration 1
   * - repeat-3
     - 8
     - off
     - nothing (two clones)
     - identical
   * - repeat-4
     - 8
     - off
     - other clone path and make command line (``make signoff`` against ``make finish repair``)
     - differs from iteration 1

Fix
---

Every pinned command of the Makefile (``PIN``) now runs under ``setarch -R`` (commit 64341e1). A
rebuild therefore repeats the block when it runs in a clone at the same path, with the same
environment, the same make command and the same thread count. A build from another folder or
shell gives a block of its own, which needs its own sign-off, as before.

How far it was shown
--------------------

Repeat-3 was carried on from synthesis through the flow's global route in two clones on eight
threads each (``finish``). The synthesized netlist, the floorplan, every placement step and the
clock tree database were byte-identical. After global route, the DEF and the routing guides written
from both databases were identical, and the databases differed in 657 bytes outside them (the pin
access data of the detailed router, which that step prepares on eight threads). Detailed routing
and the repair rounds were not compared: both runs were stopped in detailed routing to give the
cores to the release run. Whether the detailed router repeats on eight threads is therefore open.

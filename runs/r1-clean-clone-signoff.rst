R1: make signoff from a clean clone (ended before its top's DRC)
================================================================

``make signoff`` rebuilds both levels from their sources, signs each off and runs the project's own checks. Its
serial length on this machine type is longer than a working session: the partition's build and views about 63
minutes and its sign-off 32, the top to GDS about 6 hours with the ECO stage (global route 79 minutes, detailed
route 105, ECO 2 hours), the top's sign-off about 3 hours with the kit's extra DRC rules at ``-j 4``, and the own
checks about an hour. R1 therefore runs in a clone of its own outside the working checkout, with its own build
folder, and make is started again in the same clone where a session ended; a stage that had not finished runs
again from its start, and a finished one is taken when the checksums of its inputs are unchanged.

Clone and commits
-----------------

* 22:44 on 21 December: ``git clone`` of the repository at commit 7d80571, ``make signoff`` in it (empty build
  folder).
* 00:14: the clone was fast-forwarded to 7e3fc3a while the partition was being signed off. The commits between
  change ``flow/vlsu_top/grt.tcl`` only, which no partition stage reads.
* 00:59: the top's sub-make was stopped during its tree stage, the clone fast-forwarded to e7da444 (the top's wire
  values and ECO default, ``flow/vlsu_top/rc.tcl``, ``grt.tcl``, ``eco.tcl`` and ``mk/top.mk``), and ``make
  top-gds`` started. Its stages ran again from the floorplan on, as their inputs' checksums had changed; synthesis
  was taken.
* 03:47: during the top's route stage the clone was fast-forwarded to bdbd84e, whose one flow change is the ECO
  stage's (``flow/vlsu_top/eco.tcl``), which had not started.

Partition
---------

``make signoff-part`` within ``make signoff``: synthesis to GDS and the views, then ``signoff run
signoff/vlsu_part.toml --record -j 4``.

::

    SIGNOFF PASS vlsu_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The clone's partition repeats run P11 exactly: final.def, final.v, the LEF abstract and the three Liberty views are
byte for byte the same as P11's, the SPEF differs only in its date line, and KLayout's layout comparison finds the
two GDS files equal. The sign-off run took 2,131 s, DRC (main and extra decks) ending last.

Top
---

``make top-gds`` from 00:59: synthesis taken, floorplan, placement and tree to 01:21, global route to 02:40, then
detailed route to 04:06. The global-route stage printed the same figures as T7's (setup -0.85, -0.08, +0.10 and
hold -0.27, -0.22, +0.08 ns at its steps; no overflow at its end). The route stage ended with 8,121,754 um of wire
as T7's did, and its nominal SPEF equals T7's but for the date line. The ECO stage of bdbd84e started at 04:06 and
read the same starting figures as T7E2 (setup -0.242 ns, hold +0.039 ns); it was still running when that session
ended, and stopping ends it.

Two makes in one clone
----------------------

At 04:42 on 22 December a second make was started in the clone while the first was running (the ECO stage of the
top, restarted after the session change, and ``make signoff-part``). Both wrote the partition's input checksums, and
the partition's floorplan and grid stages ran again; its placement and later stages were taken, because the
checksum of the new grid database equalled the old one. The partition's sign-off ran again from 04:42 to 05:10 and
ended as before::

    SIGNOFF PASS vlsu_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

with setup +0.473 ns and hold +0.040 ns. Since then one make runs in a checkout at a time; a sign-off run that
needs no rebuild is started as its own ``signoff run`` command.

The top's ECO and GDS
---------------------

The ECO stage ran from 04:43 to about 05:40 with the same repair table as T7E2 (29 cells changed), and ``make
top-gds`` ended with status 0. Compared with T7E2's files: ``final.v`` and ``final.def`` equal byte for byte, the
SPEF files equal but for the date line, and KLayout's layout comparison found the GDS files equal (285 cells). The
flow's reports read setup +0.108 ns (func and mbist, slow), shift +4.141 ns and hold +0.047 ns (fast), as T7E2's.

The top's sign-off
------------------

``make signoff-top THREADS=8``, which runs ``signoff run signoff/vlsu_top.toml --record --out
build/signoff/vlsu_top -j 8``, started at about 05:47. Its log, read at 06:55, showed these groups passed:

.. list-table::
   :header-rows: 1

   * - groups
     - as read from the log
   * - design, size, bench, structure, rtl, coverage, mutants
     - pass; mutants 2 of 2 checks, mutants 4 and 22 surviving within the allowed share
   * - placement, macros, grid, routing, antenna, crossings, exceptions, constrained, sdc, corners
     - pass
   * - parasitics, slack, electrical, clocks
     - pass; slack 63 of 63 checks, electrical 28 of 28, clocks 33 of 33
   * - equiv, gatesim, power, ir, lvs
     - pass; gate-level simulation 880 s, IR 1,194 s, LVS 1,670 s

DRC (the kit's main and extra decks) was still running when the session ended; on T7E it took 8,576 s at ``-j 4``.
The machine was then replaced, and the clone's build folder, its logs and the sign-off's report were lost with it,
so the figures above are the ones read from the log during the run and no report excerpt of R1's top could be
kept. R1 has no verdict for the top, and ``make -k signoff-scripts`` did not run on its final files.

Outcome
-------

* Partition: ``make signoff`` from a clean clone repeats P11 and signs off (SIGNOFF PASS, twice).
* Top: ``make top-gds`` from a clean clone repeats T7E2 exactly, and every sign-off group that ended on it passed.
  DRC on T7E2's layout has not ended in any run; T7E's DRC passed, but the ECO routed every net again.
* The full ``make signoff`` runs again from an empty build folder as run R2, with the partition views of commit
  b8d0825 (input setup and hold over slew), so that its top differs from T7E2.

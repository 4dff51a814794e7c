R1: make signoff from a clean clone (in progress)
=================================================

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
read the same starting figures as T7E2 (setup -0.242 ns, hold +0.039 ns); it was still running when the session
ended, and stopping ends it. With the same ECO, the top that R1 builds is expected to be T7E2; that is to be read
from its files once it is built, not assumed.

What remains
------------

The top's stages from where this session stopped, its sign-off, ``make -k signoff-scripts``, and the record of the
whole run with its pictures and report excerpts.

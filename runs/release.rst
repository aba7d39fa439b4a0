Release 1.0 run
===============

The release run built both levels from an empty ``build/`` in a fresh
clone of 3ee726f with ``make -k -j 3 signoff`` and then ``make handoff``,
in one uninterrupted run, at the thread counts that the setup files and
scripts fix (four a session, eight for detailed routing and the ECO round,
twelve sign-off jobs). The tag ``v1.0`` is on the commit that adds this
record; it differs from 3ee726f only in runs/, doc/specification.rst and
README.md, which no build stage reads.

Course of the run
-----------------

Times are UTC on 2026-12-23 and mark the end of each step (the dates of
the stage logs).

============  ================================================================
Time          Step
============  ================================================================
12:34:18      start from an empty ``build/`` at 3ee726f
12:39:39      bank to its tree and abstract views (SS, TT, FF)
12:47:38      bank global route
12:57:56      top tree, on the bank's abstract
13:05:19      top global route; the incremental route after timing repair
              stopped on GRT-0116 and the full reroute was taken, as in the
              earlier run: setup -12.3 ps, TNS -82.3 ps, hold +4.2 ps, no
              overflow
13:14:50      bank detailed route
13:47:22      top detailed route, 39 min 46 s, 0 markers (it ran beside the
              bank's ECO rounds; memory peaked at 44.9 GB used of 47)
14:31:52      bank ECO rounds 1 to 3
14:34:51      bank flavour swap, final database and views
14:35:53      top bank delay buffers (u_bank1 and u_bank3 one fewer)
15:11:57      top ECO round, its detailed route 32 min 58 s, 0 markers
15:15:28      top clock alignment, flavour swap (200 cells) and final database
15:47:39      ``make signoff`` ends with status 0 (3 h 13 min 20 s, 29.7 GB
              largest process)
15:49:29      ``make handoff`` ends with status 0 (1 min 50 s)
============  ================================================================

Verdicts
--------

::

   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS llc_data: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed
   own checks: scan flush of every chain at both levels (8 chains of 3,481 flops,
   12 of 20,978), the four-state reset check, flat timing in func and shift and
   every bad case, bus table, check-targets, the top's floorplan check, bench depth

============================  ====================  ====================
Figure                        llc_bank              llc_data
============================  ====================  ====================
Setup at SS                   +11.58 ps             +10.27 ps
Hold at FF                    +4.81 ps              +6.79 ps
Power                         82.63 mW              377.95 mW
Cell area                     4,070.1 um2           5,274.4 um2
Wire length                   376,980 um            771,960 um
============================  ====================  ====================

Flat timing of the run: func SS setup +4.8 ps, port-register skew 29.2 ps
(limit 30; u_bank0 to u_bank3 28.0, 28.0, 29.2 and 28.6 ps), func FF hold
+5.4 ps, shift SS setup +404.8 ps, shift FF hold +9.0 ps. The bus table
that ``make bus-table`` wrote into the clone equals the committed
doc/bus_table.rst (the clone had no change after the run). ``make handoff``
wrote 11 files a level under ``build/handoff``, with manifests naming
3ee726f.

Comparison with the README and the earlier run
----------------------------------------------

Every figure above equals the README's and the earlier run's below: the
sign-off figures lines of both levels are the same item for item, and the
sign-off command's record check passed without new figures. Compared file
by file with the earlier run's ``build/``:

- the same: the bank's synthesis and scan netlists, its tree database, all
  its databases from the first ECO round on, and the top's databases from
  detailed route to the final one;
- not the same: the bank's global-route database (37,284,437 bytes against
  37,284,445). Its DEF and route guides, written from both, are the same
  byte for byte, so the difference lies in data the DEF does not carry; it
  was not traced further. The hand-off SPEF files differ only in their
  ``*DATE`` line; the GDS files differ in 894 bytes, which was not traced
  (GDS carries dates of writing in its headers).

In the same ``build/``, with the clone moved to the tagged commit,
``make llc_bank-views llc_data-views llc_data-final`` ran no stage.

After the tag
-------------

683929e moves the SS-only load and the per-bank neighbour mean, repeated in
flow/block_delays.tcl and flow/clock_align.tcl, into procedures of
flow/block_clock.tcl, and stops listing flow/eco_common.tcl as an input of
those two stages. It changes the inputs of both tree stages and of the two
bank clock stages, so it was tried on the release run's ``build/``:

- each of the four stages, run on its release inputs into a scratch folder,
  wrote the same database byte for byte (the bank's and the top's trees,
  11_blocks and 11_align), the same stage reports, and a SPEF that differs
  only in its ``*DATE`` line;
- ``make llc_bank-views llc_data-views llc_data-final`` at 683929e in that
  ``build/`` then ran those four stages and no other (13 min 16 s): the ECO
  rounds, the swaps, the final databases and the views were left as they
  were.

The release figures therefore stand for 683929e as well; no sign-off run
was made on it.

The earlier, resumed run
------------------------

The first release run built both levels from an empty ``build/`` in a
fresh clone with ``make -k -j 3 signoff`` earlier on 2026-12-23, and was
resumed twice on the fixing commits:

============  =======  ==========================================================
Time (UTC)    Commit   Event
============  =======  ==========================================================
06:26         3e94df7  start from an empty ``build/``
07:05         3e94df7  the top's global route stops on GRT-0116 after the timing
                       repair's incremental route (484 hold buffers)
07:37         3cdf4b5  resumed with the full reroute after GRT-0116; the bank's
                       global route came out 600 bytes different with the same
                       figures, so every bank stage after it ran again
09:24         3cdf4b5  stopped after the bank's third ECO round
09:28         8c4ef29  resumed with the delay-buffer count ahead of the top's ECO
                       round; both tree stages ran again and gave the same
                       databases
10:53         8c4ef29  ``make signoff`` ends with status 0
============  =======  ==========================================================

Every result in the run's ``build/`` therefore comes from the inputs of
8c4ef29, but the run is not one uninterrupted run of one commit from an
empty ``build/``; the run above is. ``make handoff`` then failed,
because the top's views were not built by ``make signoff`` and the target
did not ask for them. The target now depends on both levels' views, and
run again in the same build it made the top's views and wrote 11 files a
level, with their manifests, under ``build/handoff``.

Its verdicts and figures were the same as those of the run above. The
top's detailed route took 35 min 52 s, its ECO round's 34 min 29 s. Stage figures are in runs/llc_data-closure.rst (section Bank clock
alignment).

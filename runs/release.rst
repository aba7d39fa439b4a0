Release 1.0 run
===============

The release run built both levels from an empty ``build/`` in a fresh
clone with ``make -k -j 3 signoff``, at the thread counts that the setup
files and scripts fix (four a session, eight for detailed routing and the
ECO round, twelve sign-off jobs).

Course of the run
-----------------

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
empty ``build/``. Such a run has not been made. ``make handoff`` then failed,
because the top's views were not built by ``make signoff`` and the target
did not ask for them. The target now depends on both levels' views, and
run again in the same build it made the top's views and wrote 11 files a
level, with their manifests, under ``build/handoff``.

Verdicts
--------

::

   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS llc_data: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: scan flush of every chain at both levels, the four-state reset check, flat
   timing and every bad case, bus table, check-targets, the top's floorplan check, bench depth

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
(limit 30), func FF hold +5.4 ps, shift SS setup +404.8 ps, shift FF hold
+9.0 ps. The top's detailed route took 35 min 52 s, its ECO round's 34 min
29 s. Stage figures are in runs/llc_data-closure.rst (section Bank clock
alignment).

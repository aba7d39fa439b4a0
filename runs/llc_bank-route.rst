Clock tree and routing of the bank
==================================

``make llc_bank-final llc_bank-views`` took the stitched bank (RTL of 36935e5,
flow of 2177e28) through the clock tree, global route with
setup and hold repair, detailed route, filling, GDS and the per-corner views.
Setup is read at SS and hold at FF with the parasitics extracted from the
routed layout; SRAM figures rest on their typical-only views and are
estimates.

======  =====================  ========  ========  =========  ========  =====  ==========
Pass    Stage                  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
======  =====================  ========  ========  =========  ========  =====  ==========
1, 2    9_cts (placement RC)   -0.4      -0.4      +4.4                        15,928
1, 2    10_groute (repaired)   -20.2     -44.3     +10.0      0                15,948
1       12_final (extracted)   -134.9    -64,969   +1.8       0         0      15,948
2       12_final (extracted)   -18.3     -106.8    +1.8       0         0      15,948
======  =====================  ========  ========  =========  ========  =====  ==========

Pass 1 timed every SRAM as if its clock arrived at 166 ps against about 303 ps
at the registers, and all 400 worst endpoints were SRAM write-data pins. The
SRAM clock nets had been given the names of the buffers that drive them
(``ram_clock_root``), and the SPEF reader took nodes such as
``ram_clock_root:16`` for pins of that instance: 476 STA-1652 warnings, and
those nets kept no parasitics. The nets now have names of their own, and
pass 2, rerun from the clock tree with nothing else changed, gave the same
tree, routes and repair as pass 1 up to global route.

Pass 2 in figures: 33,540 instances before fill, global-route use 22% with
no overflow on any layer (highest M6 at 31%), detailed route clean after six
iterations (8,804, 1,064, 856, then 6, 6, 0 markers), 0 unrouted nets. The
register tree is built of BUFx12 with the clock wires estimated on M5; pass 1
read register insertion delays of 281 to 347 ps and 66 ps of skew at SS. The
worst setup path runs from the set select ``u_control.a_line[8]`` through
the set mux and parity check to ``u_read_register.column_error[3]``, the same
path that was worst at placement. Hold is met at FF by 1.8 ps, from
``wb_data[134]`` into the write buffer. Eleven pins exceed the 320 ps slew
limit by up to 5.6 ps.

The sign-off command was then run on pass 2 with the checks placement,
macros, grid, routing and slack (``signoff run`` with the routed database and
GDS named in [files]). Placement, macros, grid and routing passed: every
instance legal with its taps, the SRAMs inside the die and on the grid, each
supply net in one piece, no router marker, open or short. Slack passed in
every mode and corner but one:

.. code-block:: text

   OPEN  slack  35 of 36 items passed
   fail setup/func/SS: -0.018328 ns, u_control.a_line[8]$_DFF_P_/QN to
        u_read_register.column_error[3]$_DFF_P_/D; 16 of 8155 endpoints miss,
        by 0.1089 ns in all
   figures: setup_slack_ns=-0.018328 hold_slack_ns=0.000228

Open: the last 18.3 ps of setup (an ECO on the routed database, or a copy of
the set-select register per column), the slew faults, and a complete
sign-off run of the bank. The views in build/llc_bank/views/ are not yet
used by the top, which still reads the placed bank's abstract. The layout
picture is llc_bank-route.png.

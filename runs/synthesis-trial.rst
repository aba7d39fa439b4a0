Trial synthesis of the bank
===========================

The first synthesis of ``llc_bank`` (flow/synth.tcl, Yosys with the RVT, LVT
and SLVT Liberty at SS, ABC mapped for 889 ps) was run at two write-buffer
depths to set ``WB_BEATS``. The six-beat run is the flow's own build of
commit 81538ef; the four-beat run used the same script with the parameter
changed in a scratch copy of the setup file.

============  ========  =====  ===============
WB_BEATS      Cells     Flops  Cell area (um2)
============  ========  =====  ===============
6             25,428    4,019  14,980
4             24,921    3,507  14,775
============  ========  =====  ===============

Counts include the ten SRAMs. The write buffer is only a small part of the
bank: the dirty and poison vectors, the read, delta and output registers and
the set muxes make up most of it, so the depth moves the count by 2%.

Four beats (two lines) is the depth nearest the planned 22,000 cells, and was
set as the default. The bank is still 13% above the estimate and well below
the ceiling of 44,000 in the locked limits. Nothing was padded or cut. Two
lines of buffer hold every WRITE or FILL between its issue and its gate in the
sustained workload, where a bank sees one WRITE every eight cycles. WRITEs to
one bank every two cycles wait one cycle for a free line.

Runs
====

One row for each run that decided something. Slacks are at SS (hold at FF
once a tree is built) on ideal clocks unless a record says otherwise, and rest on the SRAMs' typical-only
views, so they are estimates. Overflow and DRC count stay empty until
routing.

=========================  ============  =======  ========  ========  =========  ========  =====  ==========  =================================
Record                     Stage         RTL      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Result
=========================  ============  =======  ========  ========  =========  ========  =====  ==========  =================================
synthesis-trial            synthesis     81538ef                                                  14,980      25,428 cells with six beats
synthesis-trial            synthesis     033de8d                                                  14,775      24,921 cells with four beats, kept
llc_bank-place, run 1      placement     (a)      -72.9     -9,624    36.2                         15,860      gate signals fanned out wide
llc_bank-place, run 2      placement     95889fb  -18.3     -23.8     34.7                         15,841      beat mux behind the read register
llc_bank-place, run 3      placement     70af965  +2.5      0         34.1                         15,830      met, 34,377 cells
llc_bank-place, run 4      placement     70af965  -3.2      -5.0      32.8                         15,826      M6 tracks moved, 34,344 cells
llc_bank-route, pass 1     final         36935e5  -134.9    -64,969   1.8        0         0      15,948      SRAM clock nets lost parasitics
llc_bank-route, pass 2     final         36935e5  -18.3     -106.8    1.8        0         0      15,948      routed clean, FF hold met
llc_bank-route, pass 3     droute        36935e5  -20.3     -117.6    -8.1       0         0                  chains by gate, 301 hold buffers
llc_bank-route, pass 3     ECO           36935e5  -7.0      -9.7      3.9        0         0      15,897      413 cells changed, 699 nets
llc_bank-route, pass 3     ECO 2, final  36935e5  -5.1      -5.9      10.0       0         0      15,898      25 cells changed, OPEN
llc_data-place, run 2      placement     50c60b2  -241.1    -8,852    51.4                         127,402     issue decision into the lists
llc_data-place, run 3      placement     36935e5  -207.4    -5,499    50.8                         127,402     legalisation moved cells 54 um
llc_data-place, run 4      placement     36935e5  -2.0      -2.5      49.9                         127,402     35,718 instances
llc_data-route, run 1      groute        31a5976                                 54,066                       76 um spine overflowed
llc_data-route, run 2      cts           31a5976  -0.9      -2.8      5.7                                      120 um spine, 34,670 instances
llc_data-route, run 2      groute        31a5976  -82.7     -2,579    10.0       0                             mesh lane ports worst
llc_data-route, run 2      droute        31a5976  -112.9    -1,777    -17.4      0         21                  20 passes, 3 h 13 min
llc_data-route, run 2      final         31a5976  -119.4    -1,852    -12.5      0         21     127,740     no ECO round, sign-off open
llc_bank-closure           cts           36935e5  -9.5      -39.7     +6.5                                      SRAMs 18 ps after the median
llc_bank-closure           groute        36935e5  -3.3      -18.8     +8.3       0                             34,245 instances
llc_bank-closure           droute        36935e5  -32.0     -1,010    +6.4       0         0                  SRAM writes; drop 0.38%/0.40%
llc_bank-closure           ECO 1         36935e5                                                              stopped 3 times, DRT-1231
llc_bank-closure           ECO 1         36935e5  -38.2     -218.5    -13.4      0         0                  every net rerouted, 50 min
llc_data-closure           groute        31a5976  -109.2    -4,866    +10.0      0                             late leaves climbed, dropped
llc_data-closure           cts           31a5976  +0.6      0         +8.1                                      banks within 8.8 ps
llc_data-closure           groute        31a5976  -12.2     -20.0     +10.0      0                             37,870 instances
llc_data-closure           droute        31a5976  -46.7     -275.4    -1.8       0         0                  7 passes, 1 h 14 min
llc_bank-closure           ECO 1         36935e5  -17.8     -143.1    -41.3      0         0                  rebuild, flow 294feeb, clock steps
llc_bank-closure           final         36935e5  -104.7    -757.2    -3.1       0         0                  sign-off FAIL, hold buffers on SRAM writes
llc_data-closure           droute        31a5976  -46.3     -280.4    -1.7       0         0                  2.0 um M8/M9 grid, 40 min
llc_bank-closure           ECO 1         36935e5  -16.0     -55.4     -16.0      0         0                  flow 2366c0e, trim bounded by hold
llc_bank-closure           ECO 2         36935e5  -6.2      -6.2      -13.4      0         0                  three pair trims taken back
llc_bank-closure           ECO 3, final  36935e5  -13.95    -21.2     +4.8       0         0      16,132      sign-off FAIL: slack, record
llc_bank-closure           SLVT swap     36935e5  +11.58    0         +4.8       0         0      16,132      14 cells, SIGNOFF PASS
llc_data-closure           ECO, final    31a5976  -28.3     -47.6     -6.9       0         0      128,063     sign-off FAIL, see record
llc_data-closure           cts           31a5976  +0.2      0         +8.1                                      bank latency from abstract
llc_data-closure           groute        31a5976  -13.0     -27.7     +10.0      0                             flow 7722e42, not routed
llc_bank-closure           ECO 1 to 3    36935e5  -14.0     -21.2     +4.8       0         0                  rerun at 988e58d, same figures
llc_bank-closure           swap, final   36935e5  +11.58    0         +4.8       0         0      16,132      same 14 cells, SIGNOFF PASS
llc_data-closure           cts           31a5976  -0.0      -0.0      +4.5                                      flow e5b70fa, lane outputs SLVT
llc_data-closure           groute        31a5976  -0.7      -0.7      +0.3       0                             38,975 instances
llc_data-closure           droute        31a5976  -29.9     -588.6    -9.1       0         0                  37 min 49 s; ECO stopped, RSZ-3006
llc_data-closure           cts           31a5976  -1.4      -2.5      +6.7                                      flow 2e6fc9e, station inverters
llc_data-closure           groute        31a5976                                                              stopped, DPL-0036 on 2 hold buffers
llc_data-closure           cts           31a5976  -4.3      -4.3      +8.6                                      flow a42ce14, station buffers
llc_data-closure           groute        31a5976  -12.6     -73.2     +9.5       0                             38,241 instances
llc_data-closure           droute        31a5976  -31.8     -427.4    -2.8       0         0                  33 min 46 s, mesh_in worst
llc_data-closure           ECO 1         31a5976  -37.9     -336.6    +6.2       0         0                  37 min 27 s, lane kept
llc_data-closure           swap, final   31a5976  +10.1     0         +6.2       0         0                  197 swaps; SIGNOFF PASS
llc_data-closure           groute        31a5976  -12.3     -82.3     +4.2       0                             flow 3cdf4b5, full reroute
llc_data-closure           droute        31a5976  -29.7     -498.8    -9.4       0         0                  35 min 52 s, release run
llc_data-closure           ECO 1         31a5976  -37.0     -308.9    +6.8       0         0                  bank delay buffers recounted
llc_data-closure           swap, final   31a5976  +10.3     0         +6.8       0         0                  flat skew 29.2 ps; SIGNOFF PASS
release                    signoff       31a5976  +10.3     0         +6.8       0         0                  3ee726f clean, 3 h 13 min; both PASS
llc_data-eco               merge         (b)                                                                  equiv 6 of 6 on the stitched db
llc_data-eco               trial         (b)      -820.5                                                      new paths only, first netlist, estimated wires
llc_data-eco               trial         (b)      +131.3              +12.9                                   new paths only, second netlist and repair
llc_data-eco               ECO, final    (b)      +9.4      0         +6.2       0         0                  212 cells added, route 1 h 33 min
llc_data-eco               ECO, final    (b)      +9.5      0         +4.3       0         0                  fbbbd2f, 221 cells added, flat skew 30.2 ps
llc_data-eco               ECO, final    (b)      +9.5      0         +6.6       0         0                  306c534, clock slew 53.4 ps, 562 rerouted
write-buffer               bank groute   facf99a  -2.3      -4.2      +10.1      0                            26,061 cells synthesized
write-buffer               top groute    facf99a  -32.6     -831.5    +10.1      0                            mesh_in and return worst
write-buffer               bank droute   facf99a  -18.4     -218.9    -5.1       0         0                  55 min
write-buffer               top droute    facf99a  -38.9     -565.2    -8.3       0         0                  1 h 27 min, 27.2 GB
write-buffer               bank ECO 1-3  facf99a  -31.7     -31.7     +6.0       0         0                  SRAM leaves split for slew
write-buffer               bank final    facf99a  +8.2      0         +8.9       0         0                  sign-off FAIL: SRAM root slew
write-buffer, run 2        bank repeat   facf99a  -59.9     -68.6     +8.9       0         0                  SRAMs clocked 31 ps earlier
write-buffer, run 2        bank final    facf99a  +12.7     0         +8.9       0         0      4,363.6     bank SIGNOFF PASS
write-buffer, run 2        top ECO       facf99a  -38.4     -422.0    +2.0       0         0                  137 cells to SLVT after it
write-buffer, run 2        top final     facf99a  +11.3     0         +5.3       0         0                  top SIGNOFF PASS
inflight-list              bank repeat   1afd534  -59.9     -68.6     +8.9       0         0                  as write-buffer run 2
inflight-list              bank final    1afd534  +12.7     0         +8.9       0         0      4,363.6     bank SIGNOFF PASS
inflight-list              top groute    1afd534  -43.3     -575.1    +10.0      0                            24,728 cells synthesized
inflight-list              top droute    1afd534  -46.5     -473.6    -5.0       0         0                  1 h 9 min, 27.4 GB
inflight-list              top ECO       1afd534  -40.4     -184.6    -2.9       0         0                  306 hold buffers
inflight-list              top swap      1afd534  +10.0     0         -0.3       0         0                  hold miss at wr_data[249]
inflight-list              top final     1afd534  +10.0     0         +2.4       0         0      5,286.7     flow 8420b1e, top SIGNOFF PASS
=========================  ============  =======  ========  ========  =========  ========  =====  ==========  =================================

(a) 81538ef or 033de8d, see the record.
(b) 31a5976 with eco/rtl.patch of 7f3b856.

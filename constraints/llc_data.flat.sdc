# Flat timing only, read after the mode's own constraints. The bank srams'
# views are typical only, so their arcs carry 10% here as in the bank's own
# constraints; the top's sign-off reads the bank as a view and needs none.
set bank_sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $bank_sram_cells
set_timing_derate -late 1.10 -cell_delay $bank_sram_cells

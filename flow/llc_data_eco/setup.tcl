source flow/llc_data/setup.tcl

# the release 1.1 sources, patched in build/llc_data_eco/src
set rtl_files [concat [lsort [glob build/llc_data_eco/src/rtl/common/*.v]] [lsort [glob build/llc_data_eco/src/rtl/top/*.v]]]

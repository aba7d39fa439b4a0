yosys -import

source flow/platform.tcl
source $::env(SETUP)
set out_dir $::env(OUT_DIR)

# libraries at the slow corner
set libs [cell_libs SS]
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib $libs {
    read_liberty -lib -overwrite $lib
}
set blocks [expr {[dict exists $block_libs SS] ? [dict get $block_libs SS] : {}}]
foreach lib [concat [macro_libs $macros] $blocks] {
    read_liberty -lib -overwrite $lib
}

# rtl
set include_flags [lmap dir $rtl_include_dirs {string cat -I $dir}]
foreach file $rtl_files {
    read_verilog -defer -sv {*}$include_flags $file
}
foreach {name value} $rtl_parameters {
    chparam -set $name $value $top
}
hierarchy -check -top $top

# coarse synthesis, flat
synth -flatten -top $top -run :fine -noabc
opt -purge

# fine synthesis without the internal abc pass
synth -top $top -run fine: -noabc
chformal -remove

# registers take the names of the wires they drive
yosys rename -wire
opt -purge

# flops: DFFHQx4 is barred, so they map to DFFHQN and keep a scan twin
dfflibmap {*}$lib_args {*}$dont_use_args
opt

setundef -zero

# logic, mapped for delay at the clock period; no adder map, because full
# adders from the stock map were slower at this size
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc {*}$lib_args {*}$dont_use_args -D $synth_period -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib [macro_libs $macros] {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

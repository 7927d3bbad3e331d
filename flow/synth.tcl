# Ankaa-RDC synthesis

yosys -import
source flow/setup.tcl
file mkdir $build_dir/reports

set slow_lib [lindex $libs(slow) 0]
set period_ps 7040

# Read the kit cells and SRAMs as black boxes
read_liberty -lib $slow_lib
foreach macro $sram_macros {
  read_liberty -lib $sram_dir/lib/${macro}_$sram_corner(slow).lib
}

# Read the RTL, package first. A revision's patched copy of the sources is
# read from RTL_DIR.
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files [lsort [glob $rtl_dir/*.sv]]
set package $rtl_dir/rdc_pkg.sv
set rtl_files [concat [list $package] [lsearch -all -inline -not -exact $rtl_files $package]]
read_slang {*}$rtl_files --top $design --keep-hierarchy
hierarchy -check -top $design

# Keep each channel and the ring node as modules of their own until mapping is
# done, so that their cells keep the u_chan_a, u_chan_b or u_ring_node prefix
# for the fences, and no register merges across heads.
setattr -mod -set keep_hierarchy 1 {rdc_channel$*} {rdc_ring_node*}
synth -top $design -flatten -noabc

# Name each flop after the register it holds. Sort the design after splitnets,
# which adds the bit wires in pointer order, or cell and net names change
# from run to run.
splitnets
sort
opt_clean -purge
yosys rename -wire {t:$_*DFF*}

# Map flops and logic against the slow corner
set lib_dont_use {}
foreach cell $synth_dont_use {
  lappend lib_dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$lib_dont_use
opt
setundef -zero

# The area script maps with the delay-driven 'map'. After placement it left
# -0.89 ns of setup slack, the default &nf script -1.17 ns, so it is the default.
set abc_choice [expr {[info exists ::env(ABC_SCRIPT)] ? $::env(ABC_SCRIPT) : "area"}]
switch -- $abc_choice {
  area {
    set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
    abc -liberty $slow_lib -D $period_ps -script $abc_script {*}$lib_dont_use
  }
  delay {
    abc -liberty $slow_lib -D $period_ps {*}$lib_dont_use
  }
  default {
    error "ABC_SCRIPT is area or delay, not '$abc_choice'"
  }
}
splitnets
opt_clean -purge

# Tie off constants and buffer port-to-port wires
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Flatten the block. Mapped cells get public names first, or flattening would
# drop their module prefix.
yosys rename -enumerate -pattern cell_%
setattr -mod -unset keep_hierarchy {rdc_channel$*} {rdc_ring_node*}
flatten
opt_clean -purge
hierarchy -check -top $design
check -assert -mapped

# Report cells for the block, each head and the shared logic
set report $build_dir/reports/synth_cells.rpt
set stat_libs [list -liberty $slow_lib]
foreach macro $sram_macros {
  lappend stat_libs -liberty $sram_dir/lib/${macro}_$sram_corner(slow).lib
}
tee -q -o $report log "Block rdc, abc script $abc_choice"
tee -q -a $report stat {*}$stat_libs
tee -q -a $report log "Head A (u_chan_a)"
tee -q -a $report stat {*}$stat_libs c:u_chan_a.*
tee -q -a $report log "Head B (u_chan_b)"
tee -q -a $report stat {*}$stat_libs c:u_chan_b.*
tee -q -a $report log "Shared logic"
tee -q -a $report stat {*}$stat_libs c:* c:u_chan_a.* %d c:u_chan_b.* %d

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

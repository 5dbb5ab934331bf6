# ----------------------------------------------------------------------------
# synth.tcl - Yosys synthesis onto RVT and LVT at SS
# ----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
source $setup_dir/cells.tcl

set synth_dir $build_dir/synth
file mkdir $synth_dir

proc refuse_foreign_flavour {path} {
    if {[regexp {SLVT|SRAM|_SL_} [file tail $path]]} { error "refusing to read [file tail $path]" }
    return $path
}

set dont_use_args {}
foreach pattern $dont_use_synth { lappend dont_use_args -dont_use $pattern }
set liberty_args {}
foreach lib $lib_ss { lappend liberty_args -liberty [refuse_foreign_flavour $lib] }

# Logic maps onto LVT alone, the fastest flavour allowed. Repair may still pick RVT cells.
set abc_liberty_args {}
foreach lib [lsearch -all -inline -glob $lib_ss "*_${synth_logic_flavour}_SS_*"] {
    lappend abc_liberty_args -liberty $lib
}

# ============================================================================
# Kit cells and macros
# ============================================================================

foreach lib [concat $lib_ss $macro_libs] {
    read_liberty -lib [refuse_foreign_flavour $lib]
}

# ============================================================================
# Elaboration
# ============================================================================

read_slang --best-effort-hierarchy --top $design -f $synth_dir/sources.f
hierarchy -check -top $design

# Assertions and prints are for simulation.
chformal -remove
delete t:\$print

# The units under the top stay modules until the cells are counted, then the netlist is flattened.
setattr -mod -set keep_hierarchy 1 $design/c:* %M
select -clear

# ============================================================================
# Generic synthesis
# ============================================================================

# The steps of Yosys synth, written out so that every register stays as the RTL writes it
# and the netlist can be compared with the RTL flop by flop. Case tables stay logic rather
# than ROMs, arrays map word by word without taking in the registers around them, state
# machines keep their encoding, and equal or constant flops are neither merged nor removed
# (-keepdc).
yosys proc -norom
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -norom -nordff -nowiden
opt_clean

# Carry chains map onto a Kogge-Stone prefix tree, since ABC does not restructure a ripple
# chain and a 64-bit ripple adder takes about 2 ns at SS.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -full -keepdc
opt -full -keepdc
techmap -map +/techmap.v -map $adder_map
opt -fast -keepdc
opt_clean -purge

# Flops are named after the register that they hold.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# ============================================================================
# Technology mapping
# ============================================================================

set flop_lib [lsearch -inline -glob $lib_ss "*_SEQ_${synth_flop_flavour}_SS_*"]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt_clean

set constraints [open $synth_dir/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints

abc -D $synth_delay_ps -constr $synth_dir/abc.constr {*}$abc_liberty_args {*}$dont_use_args
opt_clean -purge

# ============================================================================
# Counts by unit
# ============================================================================

tee -q -o $synth_dir/cells_by_unit.rpt stat {*}$liberty_args -top $design

# Cells that synthesis named get short names here, and the unit's instance name when flattened.
yosys rename -enumerate -pattern _%_
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# ============================================================================
# Netlist
# ============================================================================

# Each constant input gets a tie cell of its own, which placement keeps beside its load.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf $synth_driver A Y
opt_clean -purge
check -assert
select -assert-none t:\$*
tee -q -o $synth_dir/cells.rpt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$design.synth.v

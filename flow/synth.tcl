yosys -import

set top $::env(DESIGN_TOP)
set out $::env(OUT)

# libraries
foreach lib $::env(LIBS_SLOW) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
set map_dont_use $dont_use
foreach cell $::env(SYNTH_ABC_DONT_USE) {
  lappend map_dont_use -dont_use $cell
}

set cell_libs {}
set all_libs {}
foreach lib $::env(LIBS_SLOW) {
  lappend all_libs -liberty $lib
  if {[string match asap7sc7p5t_* [file tail $lib]]} {
    lappend cell_libs -liberty $lib
  }
}

# read the design, with macros and kit cells as black boxes from their Liberty
set blackboxes {}
foreach name $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $name
}
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init

# read_slang leaves a black box instance the parameters of its module's RTL, loop variables included, and hierarchy
# then looks for a variant of the box with those values. No black box is instantiated with an override, so they go.
foreach name $::env(SYNTH_BLACKBOXES) {
  set parameters {}
  foreach line [split [yosys tee -q -s result.string dump t:$name] "\n"] {
    if {[regexp {^\s+parameter\s+\\(\S+)} $line -> parameter]} {
      lappend parameters $parameter
    }
  }
  foreach parameter [lsort -unique $parameters] {
    setparam -unset $parameter t:$name
  }
}
hierarchy -check -top $top

# generic synthesis, flat below the top
# State registers keep the RTL's encoding, so that the equivalence checks pair every register with its RTL twin.
# read_slang turns an unpacked register array, such as a delay line's stages, into a memory. synth's memory pass
# merges its constant-address ports into wider words (memory_share), and the flops of an 8-deep line then come out
# as stage[0] and stage[1], 4 words wide each, which no longer pair with the RTL's stage[0] to stage[7]. With
# SYNTH_MEMORY_WORDS = 1 such memories are mapped to flops word by word right after flattening, before synth's own
# memory pass sees them.
synth -top $top -flatten -noabc -nofsm -run begin:coarse
set memories [yosys tee -q -s result.string select -count t:\$mem_v2 t:\$memwr_v2 t:\$memrd_v2]
if {![regexp {(\d+) objects} $memories -> memory_cells]} {
  error "synth: no count of memory cells in '$memories'"
}
puts "synth: $memory_cells memory cells before the memory pass"
if {[info exists ::env(SYNTH_MEMORY_WORDS)] && $::env(SYNTH_MEMORY_WORDS) eq "1" && $memory_cells > 0} {
  memory -nowiden
}
synth -top $top -flatten -noabc -nofsm -run coarse:
opt_clean -purge

# register names kept for the equivalence proofs
splitnets
yosys rename -wire {t:$_*DFF*}

# flops to plain rising-edge cells that have a scan twin
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt -purge
setundef -zero

# logic mapped for delay at the slow corner, in LVT and RVT
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
abc -script [file normalize $::env(SYNTH_ABC_SCRIPT)] -constr $out/abc.constr {*}$cell_libs {*}$map_dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# reports
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$all_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

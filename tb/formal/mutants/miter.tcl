# Module sets, mutants and miters

# Read the RTL below top as one flat module. Each module in cuts is cut out at its ports: its inputs
# become outputs of the set, compared like the set's own, and its outputs become inputs, shared by
# both copies of a miter. The cut modules therefore see equal inputs whenever the proof holds. Each
# file in models replaces the black box of a kit cell with a model that the proof then takes in.
proc read_set {top parameters cuts files {models {}}} {
  set options {}
  foreach parameter $parameters {
    lappend options -G $parameter
  }
  foreach module $cuts {
    lappend options --blackboxed-module $module
  }

  yosys read_verilog -lib cells.v
  foreach model $models {
    yosys read_verilog $model
  }
  yosys read_slang --top $top {*}$options --single-unit --ignore-assertions {*}$files
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys opt_expr -mux_undef
  yosys opt_clean

  if {[llength $cuts] > 0} {
    yosys expose -evert t:edec_*
    yosys opt_clean
  }
  yosys select -assert-none t:edec_* t:RM_* %u t:sg13g2_* %u
}

# name of the one object that a selection inside a module finds
proc find_one {module selection} {
  yosys cd $module
  set found [yosys tee -q -s result.string select -list {*}$selection]
  yosys cd
  set found [lsearch -all -inline -not $found {}]
  if {[llength $found] != 1} {
    error "mutant: '$selection' finds [llength $found] objects in $module, not one"
  }
  return [string range [lindex $found 0] [string length $module/] end]
}

# bits of a cell port, least significant first; every chunk must be one bit wide
proc port_bits {module cell port} {
  set text [yosys tee -q -s result.string dump $module/$cell]
  if {![regexp -line "^ *connect \\\\$port (.*)\$" $text -> signal]} {
    error "mutant: $cell has no port $port"
  }
  set signal [string trim [string map {"\{" "" "\}" ""} $signal]]
  set chunks {}
  foreach item [regexp -all -inline {\S+ \[\d+\]|\S+} $signal] {
    if {[regexp {^\d+'([01]+)$} $item -> constant]} {
      foreach digit [split $constant ""] {
        lappend chunks "1'$digit"
      }
    } elseif {[regexp {^\S+ \[\d+\]$} $item]} {
      lappend chunks $item
    } else {
      # A wider wire or a part select here would shift every bit index after it.
      set wire [yosys tee -q -s result.string dump $module/w:$item]
      if {![regexp -line {^ *wire } $wire] || [regexp -line {^ *wire .*width (\d+)} $wire -> width]} {
        error "mutant: $cell $port connects $item, which is not one bit"
      }
      lappend chunks $item
    }
  }
  return [lreverse $chunks]
}

# Rename top to original and apply one mutant to a copy of it named mutant: one bit of one cell
# port inverted or stuck, as yosys mutate does it. The bit must be driven by the cell that source
# selects (a constant if source is empty), and afterwards exactly that bit must have changed. For a
# bit of a wider wire, source must find exactly one of the cells that drive that wire.
proc mutate_bit {top cell_selection port bit mode source} {
  yosys rename $top original
  yosys copy original mutant
  set cell [find_one mutant $cell_selection]
  set before [port_bits mutant $cell $port]
  set signal [lindex $before $bit]
  if {$source eq ""} {
    if {![string match "1'?" $signal]} {
      error "mutant: $cell $port\[$bit\] is $signal, not a constant"
    }
  } else {
    regsub { \[\d+\]$} $signal {} wire
    yosys cd mutant
    yosys select -assert-count 1 w:$wire %ci1 {*}$source %i
    yosys cd
  }

  yosys log "mutant: $mode on $cell port $port bit $bit ($signal)"
  yosys mutate -mode $mode -module mutant -cell $cell -port $port -portbit $bit

  set after [port_bits mutant $cell $port]
  for {set index 0} {$index < [llength $before]} {incr index} {
    set changed [expr {[lindex $before $index] ne [lindex $after $index]}]
    if {$changed != ($index == $bit)} {
      error "mutant: $cell $port\[$index\] [expr {$changed ? "changed" : "did not change"}]"
    }
  }
}

# Compare every output of both copies in every cycle and load the harness around the miter.
# A case match that the mutant holds at 1 can select two branches at once, so each multiplexer
# is made a priority chain first, which is the order the sign-off netlist gives them.
proc build_miter {harness top {defines {}}} {
  yosys pmuxtree
  yosys opt_clean
  yosys miter -equiv -flatten -make_outputs original mutant miter
  yosys delete original mutant
  load_harness $harness $top $defines
}

# Every flip-flop of either copy starts at zero, and the harness asserts reset in the first cycle.
# A part select beyond its vector reads as x, which is set to 0 here, the same in both copies.
proc load_harness {harness top {defines {}}} {
  set options {}
  foreach define $defines {
    lappend options -D$define
  }
  yosys read_verilog -sv -formal {*}$options $harness
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys techmap t:\$shiftx
  yosys setundef -zero
  yosys setundef -undriven -anyseq
  yosys setundef -zero -init
  yosys opt_clean
  yosys stat
}

# Repairs shared by the clock tree stage and the second revision

# Drive every reset net from a size-4 buffer or inverter at least. The repairs leave size-1
# cells on the reset tree that meet the slew limit on estimated wires and miss it by 6% on
# sign-off's slow wires.
proc raise_reset_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized 0
  foreach net [$block getNets] {
    set resets 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr resets
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$resets == 0 || $driver eq "NULL" || [$driver isDoNotTouch]} {
      continue
    }
    set name [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_(1|2)$} $name -> kind]} {
      $driver swapMaster [$db findMaster sg13g2_${kind}_4]
      incr resized
    }
  }
  puts "repairs: $resized drivers of reset nets raised to size 4"
}

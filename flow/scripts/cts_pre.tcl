# Before the clock tree: clock wires on M5, register files off the tree

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 at about 19.
set_wire_rc -clock -layer M5

# The tree builder would give the register files a macro tree of their own,
# clocked well before the registers that talk to them. Their clock pins are
# taken off here and joined to the register tree after it is built.
set ::register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::register_file_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Register files: [llength $::register_file_clocks] clock pins off the tree"

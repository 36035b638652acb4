# Netlist of a scan level

# The flops of one chain in shift order, through buffers and inverters
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend flops $inst
        set pending [list [[$inst findITerm QN] getNet]]
        break
      }
      if {[regexp {^(BUFx|HB\dx|INVx)} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

read_db $::env(SCAN_DB)

# Rename nets that share a name with an instance
# Verilator refuses a net and an instance of one name in a module, as the top's clock delay chains had before their
# nets got a suffix, so each such net gets one in the netlist.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  if {![$net rename $new]} {
    puts "Error: net $name could not be renamed to $new"
    exit 1
  }
  incr renamed
}
puts "Renamed $renamed nets that share a name with an instance"

# Apply a deliberate fault from a test case
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "Scan netlist: applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

write_verilog $::env(SCAN_NETLIST)

# Layout picture outline

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Write the die, then every placed instance by kind, with its master and name
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isPad] || [$master isCover]} {
    continue
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  } elseif {[$inst isFixed] && [string match "*clk*" [$inst getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName] [$inst getName]"
}

# Write the signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts "picture: boxes of [llength [$block getInsts]] instances written"

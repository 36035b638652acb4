# Flat timing settings whose top SPEF leaves out the first net that a standard cell drives
export FLAT_PARASITICS=extracted
dropped=$out/$name.spef
awk '
  /^\*D_NET/ { inside = 1; block = ""; driven = 0; net = $2 }
  inside { block = block $0 "\n"; if ($1 == "*I" && $3 == "O" && $NF ~ /_ASAP7_/) driven = 1 }
  !inside { print }
  inside && $1 == "*END" {
    inside = 0
    if (driven && !done) { done = 1; print "flat_dropped_net: left out net " net > "/dev/stderr" }
    else printf "%s", block
  }
' "$FLAT_SPEF_xtc_top" >"$dropped"
export FLAT_SPEF_xtc_top=$dropped

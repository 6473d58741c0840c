# Moves csr_req one pin pitch along its edge and narrows the first M7
# obstruction wider than 2 um by 1 um, in a copy of an abstract. A pin
# shape deeper than it is wide stands on the north or south edge and
# moves east, and any other moves north. A narrower M7 sliver at the die
# edge is passed over, as 1 um would turn it inside out.
/^  PIN csr_req$/ {
  pin = 1
}
pin && $1 == "RECT" {
  if ($5 - $3 > $4 - $2) {
    $2 += 0.096
    $4 += 0.096
  } else {
    $3 += 0.096
    $5 += 0.096
  }
  pin = 0
}
/^  OBS/ {
  obstructions = 1
}
$1 == "LAYER" {
  narrow = obstructions && $2 == "M7" && !narrowed
}
narrow && $1 == "RECT" && $4 - $2 > 2 {
  $4 -= 1
  narrow = 0
  narrowed = 1
}
{
  print
}

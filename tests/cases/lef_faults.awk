# Moves csr_req one pin pitch north and narrows the first M7 obstruction
# by 1 um, in a copy of an abstract
/^  PIN csr_req$/ {
  pin = 1
}
pin && $1 == "RECT" {
  $3 += 0.096
  $5 += 0.096
  pin = 0
}
/LAYER M7 ;/ && obstructions {
  narrow = 1
}
/^  OBS/ {
  obstructions = 1
}
narrow && $1 == "RECT" {
  $4 -= 1
  narrow = 0
}
{
  print
}

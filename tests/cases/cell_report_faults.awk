# Adds a tie cell that drives nothing to a copy of a layout's DEF
{
  print
}
/^COMPONENTS / {
  print "    - stray_tie TIEHIx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;"
}

# Adds a row for an instance that the layout does not have to a copy of
# a sign-off power table
{
  print
}
END {
  print "ghost_instance\tINVx1_ASAP7_75t_R\t1e-06\t1e-06\t1e-09\t2.001e-06"
}

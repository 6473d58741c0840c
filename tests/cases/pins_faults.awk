# Moves csr_req one pin pitch (96 nm) north in a copy of the released list
!/^#/ && $1 == "csr_req" {
  $4 += 96
  $6 += 96
}
{
  print
}

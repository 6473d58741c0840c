# Makes the first hold slack of a copy of a sign-off timing table 1 ps
# larger, so that it no longer matches the extracted slack
BEGIN {
  FS = OFS = "\t"
}
$1 == "slack" && $2 == "min" && !done {
  $5 = sprintf("%.6f", $5 + 0.001)
  done = 1
}
{
  print
}

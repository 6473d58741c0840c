# Renames the first synthesized cell of a DEF to a name of no class
/^COMPONENTS/ {
  inside = 1
}
/^END COMPONENTS/ {
  inside = 0
}
inside && !done && $1 == "-" && $2 ~ /^_[0-9]+_$/ {
  target = $2
  done = 1
}
target != "" {
  gsub("[(] " target " ", "( stray_cell_0 ")
  if ($1 == "-" && $2 == target) {
    sub(target, "stray_cell_0")
  }
}
{
  print
}

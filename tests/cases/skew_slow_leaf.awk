# A SPEF whose first clock leaf net has its wire resistance multiplied by factor (awk -v factor=N)
$1 ~ /^\*[0-9]+$/ && $2 ~ /^clknet_leaf_/ && leaf == "" {
  leaf = $1
}
$1 == "*D_NET" {
  inside = ($2 == leaf)
  resistance = 0
}
inside && $1 == "*RES" {
  resistance = 1
}
inside && $1 == "*END" {
  inside = 0
  resistance = 0
}
inside && resistance && NF == 4 {
  $4 = $4 * factor
}
{
  print
}
END {
  if (leaf == "") {
    print "skew_slow_leaf: no clock leaf net in the name map" > "/dev/stderr"
    exit 1
  }
}

# copies parasitics with -v load=PF added to the net named by -v net=NAME, at the first node of its
# capacitance list

mapping && /^\*[A-Z]/ {
  mapping = 0
}
mapping && /^\*[0-9]+ / && $2 == net {
  mapped = $1
}
/^\*NAME_MAP/ {
  mapping = 1
}
/^\*D_NET / {
  loading = ($2 == net || $2 == mapped)
  if (loading) {
    $3 += load
    loaded++
  }
}
loading && /^\*CAP/ {
  print
  getline
  if (NF != 3) {
    print "the first capacitance of net " net " is not to ground" > "/dev/stderr"
    exit 1
  }
  $3 += load
  loading = 0
}
{
  print
}
END {
  if (!loaded) {
    print "net " net " not found" > "/dev/stderr"
    exit 1
  }
}

# copies parasitics without the net named by -v net=NAME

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
  dropping = ($2 == net || $2 == mapped)
  dropped += dropping
}
!dropping {
  print
}
/^\*END/ {
  dropping = 0
}
END {
  if (!dropped) {
    print "net " net " not found" > "/dev/stderr"
    exit 1
  }
}

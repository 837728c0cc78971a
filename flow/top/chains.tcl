# top level scan chain procedures

# lengths of the partition's chains, from the report of its traced layout
proc top_strip_lengths {file count} {
  set lengths [dict create]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
      dict set lengths $index $length
    }
  }
  close $stream
  if {[dict size $lengths] != $count} {
    flow_fail "$file gives [dict size $lengths] partition chains, not $count"
  }
  return $lengths
}

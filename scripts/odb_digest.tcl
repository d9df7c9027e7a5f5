# Digest of a database's layout, to compare two builds of the same stage
# Usage: ODB=<file.odb> DIGEST=<out.txt> openroad -no_init -exit scripts/odb_digest.tcl
# Writes one line for each instance (name, master, place, orientation, status) and, for each net, its
# connections, its route guides and its wire's encoded entries (opcode and value, in order), then the line count. Two builds
# whose digests are equal have the same cells, places, connections and wires, whatever their bytes.
foreach name {ODB DIGEST} {
  if {![info exists ::env($name)]} {
    puts "odb_digest: set $name"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
  lappend lines [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set shapes 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lappend lines [list net [$net getName] [$net getSigType] [lsort $pins]]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $guides]} {
    lappend lines [list guides [$net getName] [lsort $guides]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # The wire's own encoding: each entry's opcode and value, in order
  set items {}
  for {set i 0} {$i < [$wire count]} {incr i} {
    lappend items [$wire getOpcode $i] [$wire getData $i]
  }
  incr shapes [$wire count]
  lappend lines [list wire [$net getName] $items]
}
set out [open $::env(DIGEST) w]
foreach line [lsort $lines] {
  puts $out $line
}
close $out
puts "odb_digest: [llength $lines] lines, $shapes wire entries, in $::env(DIGEST)"

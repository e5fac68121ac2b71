read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# The members come from the stitch report, since repair may have buffered
# the chain's nets since.
proc chain_cells {report chain} {
  set handle [open $report]
  set cells {}
  set current -1
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) } $line -> current]} {
      continue
    }
    if {$current == $chain && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend cells $name
    }
  }
  close $handle
  if {[llength $cells] < 3} {
    error "chain $chain has only [llength $cells] cells in $report"
  }
  return $cells
}

proc tie_low {block name pin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "fault_tie_${pin}"]
  set net [odb::dbNet_create $block "fault_tie_${pin}_net"]
  [$tie findITerm L_LO] connect $net
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect $net
  puts "Tied $name/$pin low"
}

set cells [chain_cells $::env(FAULT_REPORT) 0]
tie_low $block [lindex $cells [expr {[llength $cells] / 2}]] SCD
set cells [chain_cells $::env(FAULT_REPORT) 1]
tie_low $block [lindex $cells [expr {[llength $cells] / 2}]] SCE

write_db $::env(FAULT_OUTPUT)

# A copy of the final database with one chain cut: the scan input of the tenth flip-flop of
# chain 3 in the views' chain table is taken off its net, which the scan description must refuse.
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set name ""
foreach line [split [read [set file [open $::env(SCAN_TABLE)]]] \n] {
    if {[regexp {^3 9 (\S+)$} $line -> name]} break
}
close $file
if {$name eq ""} { error "scan_broken: no position 9 of chain 3 in $::env(SCAN_TABLE)" }
set inst [$block findInst $name]
if {$inst eq "NULL"} { error "scan_broken: no instance $name" }
[$inst findITerm SI] disconnect
write_db $::env(BROKEN_ODB)
puts "scan_broken: $name taken off its scan input net"

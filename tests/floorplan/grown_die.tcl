# expect: not the frozen outline
source flow/setup.tcl
read_def $env(PLACE_DEF)
write_def $env(CASE_DEF)

# die grown by 20 um to the east
set file [open $env(CASE_DEF)]
set text [read $file]
close $file
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text line left bottom right top
set grown [expr {$right + 20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set text [string map [list $line "DIEAREA ( $left $bottom ) ( $grown $top ) ;"] $text]
set file [open $env(CASE_DEF) w]
puts -nonewline $file $text
close $file

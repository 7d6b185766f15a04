lassign $argv mode netlist stages build
set rtl_files [lrange $argv 4 end]
set design dpd_adapt
if {$mode ni {prove selftest}} {
    puts stderr "usage: tclsh tools/equiv.tcl prove|selftest NETLIST STAGES BUILD RTL_FILES.."
    exit 1
}

# eqcheck refuses paths through symbolic links, so every path it sees is resolved first
proc real_path {path} {
    exec realpath -e $path
}
foreach input [list $netlist $stages {*}$rtl_files] {
    if {![file exists $input]} {
        puts stderr "equivalence: $input is missing"
        exit 1
    }
}
file mkdir $build/$mode
set work [real_path $build/$mode]
file delete -force $work/reference $work/netlist $work/job.yaml $work/report.json $work/eqcheck.log $work/eqcheck.out
file mkdir $work/reference $work/netlist

# libraries, slow corner
set platform [real_path $env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_kit [real_path $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libraries $sram_kit/lib/${macro}_slow_1p08V_125C.lib
}

# reference from the RTL, without the scan outputs, which the RTL ties low until the layout stitches the chains
set library_options [concat {*}[lmap library $libraries { list --lib $library }]]
if {[catch {exec gatesyn ref --top $design {*}$library_options --remove-port scan_out \
        --findings $work/reference/findings.txt -o $work/reference/$design.v {*}$rtl_files 2>@1} message]} {
    puts stderr $message
    puts stderr "equivalence: the reference could not be written"
    exit 1
}

# candidate with the scan outputs turned into internal nets
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ");" $text]
set header [string range $text 0 [expr {$header_end + 1}]]
set ports [lmap port [split [string range $header [expr {[string first "(" $header] + 1}] end-2] ","] { string trim $port }]
if {"scan_out" ni $ports || [regsub -line {^(\s*)output\s+\[8:0\]\s+scan_out;} $text {\1wire [8:0] scan_out;} text] != 1} {
    puts stderr "equivalence: $netlist has no 9-bit output scan_out"
    exit 1
}
set ports [lsearch -all -inline -not -exact $ports scan_out]
set module_start [string range $header 0 [string first "(" $header]]
set text "$module_start[join $ports ",\n    "]);[string range $text [expr {$header_end + 2}] end]"

# the self-test turns the output buffer of coef_valid into an inverter, a difference that a port shows at once,
# because a fault behind a register can leave no relation between the registers and end as no answer
if {$mode eq "selftest"} {
    set buffer {(sg13g2_buf_\d+)\s+(\S+)\s+\(\.A\(([^()]*)\),\s*\.X\(coef_valid\)\);}
    if {![regexp -indices $buffer $text match master name net]} {
        puts stderr "equivalence: $netlist has no buffer that drives coef_valid"
        exit 1
    }
    lassign [lmap range [list $master $name $net] { string range $text {*}$range }] master name net
    set text [string replace $text {*}$match "sg13g2_inv_1 $name (.A($net),\n    .Y(coef_valid));"]
    puts "equivalence self-test: $name changed from $master to sg13g2_inv_1"
}
set candidate [open $work/netlist/$design.v w]
puts -nonewline $candidate $text
close $candidate

# job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['reference/$design.v', 'reference/$design.v.boxes'\]"
puts $job "  - \['netlist/$design.v', 'reference/$design.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap library $libraries { format '%s' $library }] ", "]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'ring_clk'\]"
puts $job "hints: \['[real_path $stages]'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"

# the two clocks are asynchronous, so the rule on clock and reset pulses is left off and crossings go unchecked
puts $job "control_rule: off"

# shift is held off, and test_mode is left free so that the reset bypass is proved as well
puts $job "constants: {scan_en: 0}"

puts $job "threads: 4"
puts $job "budget_wall_s: 540"
close $job

# proof
cd $work
set status [catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1}]
set code 0
if {$status} {
    set code 5
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        set code [lindex $::errorCode 2]
    }
}
if {[file exists eqcheck.out]} {
    set output [open eqcheck.out]
    puts [join [lsearch -inline -all [split [read $output] "\n"] {*Verdict:*}] "\n"]
    close $output
}

# only exit 0 is a proof, and the altered netlist must end as a difference (exit 1), not as no answer
if {$mode eq "prove"} {
    if {$code != 0} {
        puts stderr "equivalence: no proof (exit $code), see $work/eqcheck.log"
        exit 1
    }
    puts "equivalence: the placed netlist equals the RTL"
} else {
    if {$code != 1} {
        puts stderr "equivalence self-test: the altered netlist ended with exit $code, expected 1"
        exit 1
    }
    puts "equivalence self-test: the altered netlist was refused as expected"
}

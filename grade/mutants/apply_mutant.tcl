# SURVIVORS OF THE DRAW WITH SEED 2
# Each edit is: file, line, the exact text expected there, the text that replaces it.
set edits(3) {
  {fwd_engine.sv 80 {    if (!rst_n || run_start) begin}
                    {    if (!rst_n) begin}}
}
set edits(4) {
  {fft_stage.sv 137 {        delay_first[i] <= 1'b0;}
                    {        delay_first[i] <= (!INVERSE && STAGE == 0 && i == 6) ? delay_first[i] : 1'b0;}}
}
set edits(5) {
  {out_egress.sv 181 {    if (!rst_n || run_start) begin}
                     {    if (run_start) begin}}
}
set edits(10) {
  {mix_ctrl.sv 211 {      half_mask  <= 32'd1 << (cfg_mix_shift - 5'd1);}
                   {      half_mask  <= (32'd1 << (cfg_mix_shift - 5'd1)) & ~32'h0010_0000;}}
}
set edits(28) {
  {fno_tile.sv 81 {  assign cg_test = scan_en | test_mode;}
                  {  assign cg_test = 1'b0 | test_mode;}}
}
set edits(31) {
  {fft_stage.sv 137 {        delay_first[i] <= 1'b0;}
                    {        delay_first[i] <= !INVERSE && STAGE == 0 && i == 1;}}
}
# The acknowledge loads only in reset, where it takes what the functional branch would give.
set edits(93) {
  {tile_ctrl.sv 67 {      start_acknowledge <= 1'b0;}
                   {      start_acknowledge <= take || refuse || (request_sync && start_acknowledge);}}
  {tile_ctrl.sv 73 {      if (take || refuse) begin}
                   {      if (1'b0) begin}}
  {tile_ctrl.sv 75 {      end else if (!request_sync) begin}
                   {      end else begin}}
}
set edits(100) {
  {fwd_scheduler.sv 161 {    if (issue_column) begin}
                        "    column_bin <= issue_column ? column_bin : next_bin;\n    if (issue_column) begin"}
  {fwd_scheduler.sv 162 {      column_bin <= next_bin;}
                        {      column_bin <= column_bin;}}
}
set edits(102) {
  {out_egress.sv 214 {      beats_left <= 20'd0;}
                     {      beats_left <= 20'h00200;}}
}
set edits(105) {
  {out_egress.sv 231 {    if (beat_move) begin}
                     "    beat_final <= 1'b0;\n    if (beat_move) begin"}
}

# PLANTED FAULTS
# Faults like the survivors but seen at the outputs, which each proof must fail on.
set edits(3x) {
  {fwd_engine.sv 80 {    if (!rst_n || run_start) begin}
                    {    if (1'b0) begin}}
}
set edits(4x) {
  {fft_stage.sv 137 {        delay_first[i] <= 1'b0;}
                    {        delay_first[i] <= !INVERSE && STAGE == 4;}}
}
set edits(100x) {
  {fwd_scheduler.sv 157 {      row_pair <= next_pair;}
                        {      row_pair <= next_pair + 4'd1;}}
}
set edits(102x) {
  {out_egress.sv 214 {      beats_left <= 20'd0;}
                     {      beats_left <= 20'd1;}}
}

# ARGUMENTS
# The name is a survivor's number, 0 for the RTL unchanged, or a planted fault. With a module prefix
# every module of the copy is renamed, so that the copy and the original can be read into one model.
if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts stderr "usage: tclsh apply_mutant.tcl NAME SOURCE_FOLDER TARGET_FOLDER ?MODULE_PREFIX?"
  exit 2
}
lassign $argv mutant source target prefix
if {$mutant ne "0" && ![info exists edits($mutant)]} {
  puts stderr "apply_mutant: no mutant $mutant (known: [lsort -dictionary [array names edits]])"
  exit 2
}

set files [lsort [glob -nocomplain -directory $source *.sv]]
if {[llength $files] == 0} {
  puts stderr "apply_mutant: no RTL in $source"
  exit 2
}

proc read_lines {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split [string trimright $text "\n"] "\n"]
}

# SOURCE
array set content {}
foreach path $files {
  set content([file tail $path]) [read_lines $path]
}

# EDITS
# Every expected line is checked before anything is written, and a miss stops the script.
set applied 0
if {$mutant ne "0"} {
  foreach edit $edits($mutant) {
    lassign $edit name line expected replacement
    if {![info exists content($name)]} {
      puts stderr "apply_mutant: mutant $mutant: no file $name in $source"
      exit 1
    }
    set found [lindex $content($name) [expr {$line - 1}]]
    if {$found ne $expected} {
      puts stderr "apply_mutant: mutant $mutant: $name line $line reads"
      puts stderr "  $found"
      puts stderr "expected"
      puts stderr "  $expected"
      exit 1
    }
    lset content($name) [expr {$line - 1}] $replacement
    incr applied
  }
}

# RENAME
if {$prefix ne ""} {
  set modules {}
  foreach name [array names content] {
    foreach line $content($name) {
      if {[regexp {^module\s+(\w+)} $line -> module]} {
        lappend modules $module
      }
    }
  }
  foreach name [array names content] {
    set renamed {}
    foreach line $content($name) {
      foreach module $modules {
        regsub -all "\\m${module}\\M" $line "${prefix}${module}" line
      }
      lappend renamed $line
    }
    set content($name) $renamed
  }
}

# COPY
file delete -force $target
file mkdir $target
foreach name [lsort [array names content]] {
  set channel [open [file join $target $name] w]
  puts $channel [join $content($name) "\n"]
  close $channel
}

set listed [expr {$mutant eq "0" ? 0 : [llength $edits($mutant)]}]
puts "apply_mutant: mutant $mutant, $applied of $listed edits in $target"

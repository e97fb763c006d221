# ----------------------------------------------------------------------------
# views_untimed_bidirectional.tcl
# Slow timing model without bus_ad[0]'s clock to output
# ----------------------------------------------------------------------------

set expect read_lib

set path [file join $views_dir lib zlin_l2vc_slow_1p08V_125C.lib]
set file [open $path]
set text [read $file]
close $file

set start [string first {pin("bus_ad[0]")} $text]
set arc   [string first {timing_type : rising_edge;} $text $start]
set first [string last {timing()} $text $arc]
set last  [string first "\n      \}\n" $text $arc]

file delete $path
set file [open $path w]
puts -nonewline $file [string replace $text $first [expr {$last + 8}]]
close $file

# A copy of a SPEF without the parasitics of one net (the top's dout_valid, or the net of the partition's clk
# port), as an extraction that lost one net would give. The flat timing check must name it.
lassign $argv input output net
set name $net
set in [open $input]
set out [open $output w]
set dropping 0
set dropped 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> index mapped] && $mapped eq $net} {
    set name $index
  }
  if {[string first "*D_NET $name " $line] == 0} {
    set dropping 1
    incr dropped
  }
  if {!$dropping} {
    puts $out $line
  }
  if {$dropping && $line eq "*END"} {
    set dropping 0
  }
}
close $in
close $out
if {!$dropped} {
  error "drop_net: no net $net in $input"
}
puts "drop_net: $net left out of $output"

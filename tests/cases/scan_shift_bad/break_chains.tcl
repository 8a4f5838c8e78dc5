# A placed bank with two bad chains: the flops at positions 100 and 101 of chain 1 change
# places, and the flop at position 300 of chain 2 loses its SI. Run by run.sh.
read_db $::env(BAD_DB_IN)
set block [ord::get_db_block]

# Report names carry no escapes
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {"\\" ""} [$inst getName]] $inst
}
set flops {}
set handle [open $::env(BAD_REPORT)]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+) } $line -> chain position name]} {
    dict set flops $chain,$position [dict get $by_name $name]
  }
}
close $handle

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# New order previous, second, first, next
set first [dict get $flops 1,100]
set second [dict get $flops 1,101]
set next [dict get $flops 1,102]
set previous_net [[$first findITerm SI] getNet]
set first_net [[$first findITerm QN] getNet]
set second_net [[$second findITerm QN] getNet]
reconnect $second SI $previous_net
reconnect $first SI $second_net
reconnect $next SI $first_net

# Break
[[dict get $flops 2,300] findITerm SI] disconnect

write_db $::env(BAD_DB_OUT)
puts "Broke chain 1 at positions 100 and 101 and chain 2 at position 300"

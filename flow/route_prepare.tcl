# Global routing preparation

# Give every net a name of its own
# Verilog forbids a net and an instance of the same name, which the AND gates of the clock gate merge made in
# flow run 5, so such a net takes a suffix before the routed netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# a low binary bit of the request FIFO's write count into the bus-side pointer synchronizer, in place of its
# Gray bit; the layout's wires are left as they were, since only the crossing check reads the copy

read_db $::env(PLANT_IN)
set block [ord::get_db_block]

# the database keeps the brackets of bus bits escaped
set stage [$block findInst {u_biu.u_req_fifo.u_sync_wptr.stage1_q_reg\[0\]}]
set count [$block findInst {u_biu.u_req_fifo.write_bin_q_reg\[0\]}]
if {$stage eq "NULL" || $count eq "NULL"} {
  puts stderr "plant: synchronizer stage or binary count flop not found"
  exit 1
}

set data_pin [$stage findITerm D]
set count_net [[$count findITerm QN] getNet]
puts "plant: [$stage getName]/D from [[$data_pin getNet] getName] to [$count_net getName]"
$data_pin disconnect
$data_pin connect $count_net

write_db $::env(PLANT_OUT)

# Copy of a routed layout with one net's wires removed, for the ECO stage's demonstration

read_db $::env(DEMO_IN)
set net [[ord::get_db_block] findNet $::env(DEMO_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "unroute: no routed net $::env(DEMO_NET)"
}

# remove its wires and save the copy
odb::dbWire_destroy [$net getWire]
write_db $::env(DEMO_OUT)
puts "unroute: removed the wires of $::env(DEMO_NET)"

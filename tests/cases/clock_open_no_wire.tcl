# one rib of the trunk without its wire, as a router that drops a net
# would leave it
odb::dbWire_destroy [[$block findNet clock_rib_a_west] getWire]

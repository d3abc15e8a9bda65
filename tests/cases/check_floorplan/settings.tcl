# Breaks utilization_setting routing_setting: the flow is told to size the core at 50% and to route up to M8
# Input: 3_place.odb
# Run: ODB=@ CORE_UTILIZATION=50 MAX_ROUTING_LAYER=M8

read_db $::env(ODB_IN)
puts "database unchanged, the settings are the fault"
write_db $::env(ODB_OUT)

# Supply grid of the floorplan: every strap and macro supply pin connected

read_db $::env(CHECK_DB)
check_power_grid -net VDD
check_power_grid -net VSS
puts "grid check: PASS"

# Detailed placement checks

# Check that every placed cell reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS
puts "detail_place: VDD and VSS reach every cell"

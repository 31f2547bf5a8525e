# Top static drop estimate

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis (PSM-0021); take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Feed each net over its M9 supply pins, the block pins of the grid
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $reports/ir_$net.rpt -voltage_file $reports/ir_$net.voltage.txt
}

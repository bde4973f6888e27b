# Scan shift simulation

# The netlist has no delays, so the simulator runs with specify blocks and timing checks off.
SCAN_SIMULATE = poppy sim -nospecify --threads $(or $(THREADS),2) --build-threads $(or $(THREADS),2) \
  --top scan_shift_tb -f

# Reset after a scan shift, on the same settings
SCAN_RESET_SIMULATE = poppy sim -nospecify --threads $(or $(THREADS),2) --build-threads $(or $(THREADS),2) \
  --top scan_reset_tb -f

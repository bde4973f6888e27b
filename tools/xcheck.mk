# Reset X check

# The netlist has no delays, so the simulator runs with specify blocks and timing checks off.
XCHECK_SIMULATE = poppy sim -nospecify --threads $(or $(THREADS),2) --build-threads $(or $(THREADS),2) \
  --top reset_xcheck_tb -f

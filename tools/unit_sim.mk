# Unit testbench simulation

# Call with the top module, its parameters as NAME=VALUE (none for the defaults) and a file list.
# The simulator compiles and runs in one call and exits 1 on $error.
UNIT_SIMULATE = poppy sim --threads $(or $(THREADS),2) --build-threads $(or $(THREADS),2) \
  $(if $(SEED),--seed $(SEED)) --top $(1) $(addprefix -G,$(2)) -f $(3)

# Simulator command line of the scan shift and four-state reset checks
THREADS ?= 4

# four-state, zero delay, from unknown registers
# $(1) file list, $(2) bench top, $(3) seed, $(4) include folder, $(5) bench parameters as NAME=VALUE
simulate_check = poppy sim -nospecify --threads $(THREADS) +incdir+$(4) $(addprefix -G ,$(5)) \
	-f $(1) --top $(2) --seed $(3)

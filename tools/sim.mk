# Simulator command lines of the own checks

# simulation of the top $(1) from the file list $(2) on at most $(3) threads
SIM_RUN = $(SIM_CMD) --top $(1) -f $(2) --threads $(3)

# gate netlists run with zero delays and without the cells' timing checks
SIM_NETLIST_OPTIONS = -nospecify

# Simulator commands of the scan shift and reset checks

# Four states, at most four threads. A run exits with 1 on $error, $fatal or a
# failed assertion.
SIM_RUN = $(SIMULATOR) sim --threads 4 --timescale 1ns/1ps

# sim_rtl TOP, FILES
sim_rtl = $(SIM_RUN) --top $(1) $(2)

# sim_netlist TOP, INSTANCE, SDF, FILES: the kit's cell models with timing
# checks off, and the SDF's path delays as the only delays
sim_netlist = $(SIM_RUN) -notimingchecks -sdf $(1).$(2)=$(3) --top $(1) $(4)

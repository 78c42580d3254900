SIM_THREADS ?= 4

# $(call rtl_sim,LOG,TOP,ARGUMENTS) runs an RTL bench in four states, and
# $(call netlist_sim,LOG,TOP,ARGUMENTS) a netlist bench with the kit's cell
# models, whose timing checks and path delays are off. Both start every
# register at X and leave the exit status of the simulator.
rtl_sim = poppy sim --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) $(3) > $(1) 2>&1
netlist_sim = poppy sim --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) -nospecify $(3) > $(1) 2>&1

# $(call sim_define,NAMES) defines each name as a text macro of the sources
sim_define = $(addprefix +define+,$(1))

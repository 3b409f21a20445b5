# gate-level simulation in four states, zero delay, with the kit's cell models
SIM_THREADS ?= 4
GATE_SIM = poppy sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps
GATE_SIM_LIBRARY = $(addprefix -v ,$(1))
GATE_SIM_TOP = --top $(1)

# net activity below a scope (dotted path) as SAIF, from a time in ps to the end of the run
GATE_SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# every register starts at a random value of a fixed draw, as a chip powers up
GATE_SIM_RANDOM_START = -initreg random:$(1)

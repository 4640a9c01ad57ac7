GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
OPENROAD := openroad
THREADS := 4
ROUTE_THREADS := 8

# synthesis
synthesis_command = $(GATESYN) tools/synth.tcl $(TECH_DIR)/tech.tcl $(1) $(TOP) $(SDC_FUNC) $(SYNTH_DIR) $(THREADS)
synthesis_scripts := tools/synth.tcl

# a metal-only change onto the spare cells' masters alone: wrapper, change, top module, output folder, and 'none' to
# join outputs that carry one value by assigns in place of buffers
change_synthesis_command = $(GATESYN) tools/change_synth.tcl $(TECH_DIR)/tech.tcl $(BLOCK_DIR) $(1) $(2) $(3) $(4)$(if $(5), $(5))
change_synthesis_scripts := tools/change_synth.tcl

# layout stages, each a script of the flow library
layout_command = $(LAYPNR) -exit $(1)

# constraints that name nothing, or exceptions that are dropped, as the router's timer reports them
sdc_name_warnings := STA-0101|STA-3294|STA-0366|STA-0457

# equivalence of a layout netlist with the RTL
reference_command = $(GATESYN) ref --top $(TOP) $(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(1)/ref.findings -o $(1)/ref.v $(2)
equivalence_command = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml

# simulation of the RTL or a netlist with a testbench top; netlists run on the kit's cell models without timing
POPPY := poppy
simulation_command = $(POPPY) sim --timescale 1ns/1ps --seed 1 --threads $(THREADS) --build-threads $(THREADS) $(1) --top $(2)
netlist_simulation_options := -nospecify

# commands of the router's own, sourced by the layout stages at their hooks
export FLOW_HOOKS := tools/hooks

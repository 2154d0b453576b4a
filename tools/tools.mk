# Command lines of synthesis, layout, simulation and equivalence
THREADS := 4

# synthesis of a level by tools/synth.tcl
# $(1) top, $(2) results folder, $(3) RTL files, $(4) SDC, $(5) parameters as NAME=VALUE,
# $(6) hard macros, read as black boxes
synthesize = DESIGN=$(1) RESULTS=$(2) THREADS=$(THREADS) RTL_FILES="$(addprefix -blackbox ,$(6)) $(3)" SYNTH_SDC=$(4) \
	SYNTH_PARAMETERS="$(5)" SDC_READ_DIR=/opt/signoff gatesyn tools/synth.tcl

# one layout stage, a Tcl script in a session of its own
layout = laypnr -threads $(THREADS) -exit $(1)

# equivalence of a netlist with the RTL
# $(1) work folder, $(2) top, $(3) RTL files, $(4) parameters as NAME=VALUE, $(5) netlist,
# $(6) synthesis stages, $(7) clock, $(8) port held at 0, $(9) output port the netlist lacks
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(2) $(addprefix -G ,$(4)) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
		--remove-port $(9) --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(3)
	scripts/remove_output_port.py $(9) $(5) $(1)/in/netlist.v
	cp -r $(6) $(1)/in/stages
	tools/eqcheck_job.sh $(2) $(7) $(8) $(THREADS) $(EQUIVALENCE_LIBS) > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml
endef

# every tool that the flow, the checks and sign-off call
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck signoff openroad klayout verilator; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Tool commands: synthesis (gatesyn), layout (laypnr), simulation (poppy), equivalence (eqcheck)

SYNTHESIZE = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref
LAYOUT = laypnr -exit
EQUIVALENCE = eqcheck --config
SIMULATE = poppy sim

# Layout commands of laypnr's own, sourced by the flow's steps where they exist
export LAYOUT_HOOKS = $(CURDIR)/tools/layout_hooks.tcl
export ECO_HOOKS = $(CURDIR)/tools/eco_hooks.tcl

# Messages after which a layout step counts as failed: a constraint that names nothing or the wrong kind
# of port, an exception left empty, a port without a delay, an unconstrained endpoint
LAYOUT_FAILURES = '\[WARNING STA-0(349|36[0-9]|440|47[0-9])\]|missing set_(input|output)_delay|unconstrained endpoint'

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so the job runs in the real build
# folder with its inputs one level below. Scan is off (scan_en 0) and the scan outputs, which the RTL
# ties low until the chains are stitched, are taken off both sides. The reference holds x where the RTL
# leaves a value open (an index past an end, an x constant), so such an x may take any value
# (golden_x: dont_care).
LIBERTY_SS = $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
    SEQ_$(vt)VT_SS_nldm_220123.lib)) $(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
comma = ,
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/dhe.v', 'in/ref.v.boxes']
verilog_design1_top: 'dhe'
verilog_design2_top: 'dhe'
liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(LIBERTY_SS),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'cfg_clk', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export equivalence_job

# $(1): run folder, $(2): netlist to prove, $(3): synthesis stages, $(4): RTL file list
define equivalence
	rm -rf $(1)/in && mkdir -p $(1)/in
	$(REFERENCE) --top dhe $(LIBERTY_SS:%=--lib %) --remove-port scan_out --findings $(1)/in/ref.found \
	    -o $(1)/in/ref.v -f $(4) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	python3 tools/strip_ports.py $(2) $(1)/in/dhe.v dhe scan_out
	cp -r $(3) $(1)/in/stages
	echo "$$equivalence_job" > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

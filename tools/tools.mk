# synthesis: gatesyn, from the script beside this file
SYNTHESIS = DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DIR=$(BUILD)/synth \
            THREADS=$(THREADS) gatesyn tools/synth.tcl

# layout stages and their reports: laypnr, on OpenROAD-Tcl scripts, with its own commands in layout_hooks.tcl
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = BUILD_DIR=$(BUILD) LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit -no_init -threads $(THREADS)

# equivalence of the stitched netlist with the RTL: gatesyn ref and eqcheck
EQUIVALENCE = DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(BUILD)/synth NETLIST=$(BUILD)/scan_stitch.v \
              EQUIV_DIR=$(BUILD)/equivalence THREADS=$(THREADS) tclsh tools/equivalence.tcl

# equivalence from reset of the RTL and a mutated copy: gatesyn ref and eqcheck
MUTANT_PROOF = DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" PROOF_DIR=$(PROOF_DIR) PROOF_SECONDS=$(PROOF_SECONDS) \
               THREADS=$(THREADS) tclsh tools/mutant_proof.tcl

# simulation: poppy, for the testbench targets that the bench adds
SIMULATOR = poppy

# four-state simulation of the project's own checks, from unknown with the cell models' timing off; each check
# fills in its top and its file list
FOUR_STATE_SIM = poppy sim --threads $(THREADS) --seed 1 -nospecify --top {top} -f {files}

# floorplan check of the outline's own check: laypnr, on an OpenROAD-Tcl script
FLOORPLAN_CHECK = laypnr -exit -no_init -threads $(THREADS)

# power of the netlist over the workload's windows: laypnr, on an OpenROAD-Tcl script
POWER_ANALYSIS = laypnr -exit -no_init -threads $(THREADS)

# hold buffers and clock tree buffers of a routed database: laypnr, on an OpenROAD-Tcl script
HOLD_BUFFER_REPORT = laypnr -exit -no_init -threads $(THREADS)

# spare cells of a routed database, the wide revision's own check: laypnr, on an OpenROAD-Tcl script
SPARE_REPORT = laypnr -exit -no_init -threads $(THREADS)

# spare cell mapping of an ECO patch: gatesyn, from the script beside this file, then eqcheck between the mapped
# module and the patch, run from the folder above the work folder, which eqcheck needs as a real path
SPARE_MAP = SPARE_DIR=$(SPARE_DIR) THREADS=$(THREADS) gatesyn tools/spare_map.tcl
SPARE_EQUIVALENCE = cd $(dir $(SPARE_DIR)) && eqcheck $(notdir $(SPARE_DIR))/patch.v $(notdir $(SPARE_DIR))/spare_mapped.v \
                    --top spare_patch $(addprefix --lib ,$(ECO_LIBERTY)) --paired --clock clk --threads $(THREADS) \
                    --report $(notdir $(SPARE_DIR))/equivalence.json

# the patch as assigned to the spares, with its repeaters, against the patch, in the same way
SPARE_ASSIGNED_EQUIVALENCE = cd $(dir $(SPARE_DIR)) && eqcheck $(notdir $(SPARE_DIR))/patch.v \
                             $(notdir $(SPARE_DIR))/spare_assigned.v --top spare_patch $(addprefix --lib ,$(ECO_LIBERTY)) \
                             --paired --clock clk --threads $(THREADS) --report $(notdir $(SPARE_DIR))/assigned_equivalence.json

# the routed netlist against the synthesized netlist that sign-off reads, registers paired by behaviour: eqcheck
LAYOUT_EQUIVALENCE = DESIGN_TOP=$(DESIGN) THREADS=$(THREADS) tclsh tools/layout_equivalence.tcl

# timing views against the routed block: laypnr, on an OpenROAD-Tcl script, one session a corner and side
VIEW_ARCS = BUILD_DIR=$(BUILD) laypnr -exit -no_init -threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

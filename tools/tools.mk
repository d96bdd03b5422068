# Tool commands

SYNTH_THREADS ?= 4
SIM_THREADS ?= 4

# Synthesis: $(call synthesize,TOP,OUT,SDC,RTL,CELL_LIBS,MACRO_LIBS,BLACKBOXES)
synthesize = gatesyn --run-record $(2)/run.json tools/synth.tcl \
  top $(1) out $(2) sdc $(3) rtl "$(4)" cells "$(5)" macros "$(6)" blackbox "$(7)" \
  threads $(SYNTH_THREADS)

# Simulation of one bench run: $(call simulate,TOP,FILES,SEED,PLUSARGS)
simulate = poppy sim --threads $(SIM_THREADS) --top $(1) --seed $(3) $(2) $(4)

# Four-state simulation from an unknown start, one thread: $(RESET_X_SIM) --top TOP -f FILES
RESET_X_SIM = poppy sim --threads 1

# Tool versions, for the run records
tool_versions = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Walk step equivalence: $(call walk_equiv,WORK_DIR)
walk_equiv = tools/walk_equiv.sh $(1)

# Placed or synthesized netlist against the RTL:
# $(call netlist_equiv,TOP,ODB or NETLIST,STAGES,WORK_DIR,LIBS,RTL), STAGES
# one stage folder or several joined by ":", with
# EQUIV_CLOCKS and EQUIV_BLACKBOXES in the environment when needed
netlist_equiv = tools/netlist_equiv.sh $(1) $(2) $(3) $(4) $(5) -- $(6)

# Patch synthesis onto the spares' functions:
# $(PATCH_SYNTH) MODULE OUT "ALLOWED CELLS" LIBERTY..., with PATCH_SDC in the environment
PATCH_SYNTH = tools/patch_synth.sh

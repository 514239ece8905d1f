# Command lines of the synthesis and layout tools, included by the Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# Synthesis takes its inputs from the environment, see tools/synth.tcl
run_synth = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# A metal-only patch synthesized onto the spare cells' masters alone
run_patch_synth = PATCH_LIBS="$(PATCH_LIBS)" PATCH_CELLS="$(PATCH_CELLS)" PATCH_RTL=$(1) PATCH_OUT=$(2) \
  $(SYNTH_TOOL) tools/synth_patch.tcl > $(3) 2>&1

# One layout stage: a script of OpenROAD commands and its log. A stage stops
# where the tool drops or guesses something, such as a constraint that
# matches no object, and fails at its end on the checks that the hook names.
# The SRAMs have typical views only, which stages behind the clock tree read
# into the slow and the fast corner alike, so STA-1140 passes for them. The
# kit's fast RVT view of the XOR, XNOR and adder cells adds a non-unate arc
# beside the two unate ones that the slow view has, and STA-1122 passes over
# it; the unate arcs are timed at both corners. The router notes that no
# step holds the technology LEF's density limits on M5 and the pad layer
# (DRT-9890): the block adds no metal fill, and its sign-off checks no density.
# The kit's technology LEF has no antenna rules, so the antenna check finds
# nothing by design (ANT-9700). The timing model leaves out exceptions with
# -to (LPN-0006): those of the functional constraints are the bounds between
# clocks, which no port path meets, and the false path to scan_out, which the
# model then times, so it errs on the safe side.
PNR_ALLOW := STA-1140:fakeram_256x64,STA-1140:fakeram7_256x32,STA-1140:sram_1r1w_128x64,$\
  STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/,DRT-9890,ANT-9700,LPN-0006
export STAGE_HOOK := tools/hooks/stage_checks.tcl
export STEP_HOOKS := tools/hooks/steps.tcl
run_pnr = $(PNR_TOOL) --no-guess --allow $(PNR_ALLOW) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# A report that times one mode's constraints, with no delay on the other
# mode's clock ports, which the timer notes at each report_checks (STA-9760)
run_pnr_one_mode = $(PNR_TOOL) --no-guess --allow $(PNR_ALLOW),STA-9760 -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

tool_versions = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version

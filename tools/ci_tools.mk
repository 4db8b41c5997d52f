# Command lines of the equivalence step, included by ci.mk

# Synthesis again with stages and hints
# The stages go beside the reports, because write_hints copies them into the hints.
# $(1) hints, $(2) netlist, $(3) reports, $(4) log
equiv_synth = SYNTH_PARAMETERS="NUM_BANKS=$(NUM_BANKS)" SYNTH_KEEP_UNITS= SYNTH_NETLIST=$(2) SYNTH_REPORTS=$(3) \
  EQUIV_STAGES=$(3)/stages EQUIV_HINTS=$(1) $(SYNTH_TOOL) $(TOOLS_DIR)/equiv_synth.tcl > $(4) 2>&1

# Reference from the RTL
# The scan outputs are tied low in the RTL and driven by the chains in layout, so they leave both sides.
# $(1) reference, $(2) log
equiv_reference = $(SYNTH_TOOL) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_BANKS=$(NUM_BANKS) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(SYNTH_RTL) > $(2) 2>&1

# Job file from the template, with the libraries copied into in/lib
# The macros' Liberty files go in too: the reference holds them as cells of the library, not as boxes. The layout's
# netlist may hold cells of every threshold of the project, so the slow corner's libraries of all of them go in.
# $(1) working folder
equiv_job = mkdir -p $(1)/in/lib && \
  for lib in $(CHECK_LIB_FILES); do \
    name=$$(basename $$lib .gz); \
    case $$lib in *.gz) gzip -dc $$lib > $(1)/in/lib/$$name ;; *) cp $$lib $(1)/in/lib/$$name ;; esac; \
  done && \
  libs=$$(cd $(1) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -) && \
  sed "s|@LIBERTY_FILES@|[$$libs]|" $(TOOLS_DIR)/equiv.yaml > $(1)/job.yaml

# Proof; only exit 0 passes
# The checker refuses a path through a symbolic link, so it runs in the real folder.
# $(1) working folder, $(2) log
equiv_prove = cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1

# Verdict line of a proof log, and whether it names a difference at an output port
# $(1) log, $(2) port
equiv_verdict = grep -o "Verdict: .*" $(1)
equiv_difference_at = grep -q "Found difference for PO: $(2) " $(1)

equiv_exit_meaning = case $(1) in 0) echo equivalent ;; 1) echo not equivalent ;; 2) echo no answer ;; \
  3) echo netlist refused ;; 4) echo job, library or reference refused ;; *) echo could not run ;; esac

# Equivalence of a netlist with the RTL

EQUIV_TOOL := eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 900

# Prove a netlist against the RTL
# $(1) top module, $(2) work folder, $(3) netlist, $(4) source list, $(5) Liberty files (macros last),
# $(6) clocks, $(7) inserted outputs, $(8) held inputs as NAME=VALUE, $(9) expected verdict (equivalent or different)
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real work folder with its inputs in inputs/.
define run_equivalence
	@rm -rf $(2) && mkdir -p $(2)/inputs
	@$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(7)) \
		--findings $(2)/inputs/ref.findings -o $(2)/inputs/ref.v -f $(4) > $(2)/ref.log 2>&1 \
		|| { tail -20 $(2)/ref.log; exit 1; }
	@python3 tools/equiv_netlist.py $(3) $(2)/inputs/net.v $(1) $(7)
	@python3 tools/equiv_job.py --top $(1) --golden inputs/ref.v --candidate inputs/net.v \
		$(addprefix --lib ,$(5)) $(addprefix --clock ,$(6)) $(addprefix --hold ,$(8)) \
		--findings $(2)/inputs/ref.findings --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) \
		--output $(2)/job.yaml
	@cd "$$(realpath $(2))" && start=$$(date +%s) && \
	{ $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	echo "equivalence: $$(grep -m 1 -o 'Verdict: [A-Z-]* (exit [0-9]*)' run.log) in $$(( $$(date +%s) - start )) s"; \
	case "$(9)/$$status" in \
		equivalent/0) ;; \
		different/1) echo "equivalence: the netlist differs, as it must";; \
		equivalent/*) echo "equivalence: no proof (exit $$status), log in $(2)/run.log"; exit 1;; \
		*) echo "equivalence: a difference was expected, exit $$status"; exit 1;; \
	esac
endef

# Spare cell check of a layout, included by the Makefile

.PHONY: spare-check spare-check-recovered spare-check-fails

SPARE_DEF ?= $(FLOW_DIR)/final.def
SPARE_REPORT ?= $(REPORT_DIR)/spare_check.txt
SPARE_MAP ?= $(REPORT_DIR)/spare_map.txt

SPARE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_LIBERTY := $(foreach vt,RVT LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
SPARE_CHECK = python3 scripts/spare_check.py --lef $(SPARE_LEFS) --liberty $(SPARE_LIBERTY) \
	--settings flow/settings.tcl

spare-check:
	@$(SPARE_CHECK) --def $(SPARE_DEF) --report $(SPARE_REPORT) --map $(SPARE_MAP)

spare-check-recovered:
	@$(SPARE_CHECK) --def $(ECO_DIR)/final.def --report $(ECO_REPORT_DIR)/spare_check.txt \
		--map $(ECO_REPORT_DIR)/spare_map.txt --units $(ECO_REPORT_DIR)/units.txt \
		--unit-table $(ECO_REPORT_DIR)/spare_units.txt

# The cluster whose removal leaves a cell farthest from its nearest spare,
# its instances and its tie net taken out, with the section counts kept
# right. Reads the DEF twice.
define SPARE_REMOVE_AWK
/^(COMPONENTS|NETS|SPECIALNETS|PINS) / {
	section = $$1
}

/^END / {
	section = ""
}

NR == FNR {
	if (section ~ /^(COMPONENTS|NETS)$$/ && $$1 == "-" && index($$2, cluster "_") == 1)
		removed[section]++
	next
}

/^(COMPONENTS|NETS) / {
	$$2 -= removed[$$1]
}

section ~ /^(COMPONENTS|NETS)$$/ && $$1 == "-" && index($$2, cluster "_") == 1 {
	skip = 1
}

skip {
	if ($$NF ~ /;$$/)
		skip = 0
	next
}

{
	print
}

END {
	if (!removed["COMPONENTS"] || !removed["NETS"])
		exit 1
	printf "removed.def: %s taken out, %d instances and %d net\n", cluster, removed["COMPONENTS"], removed["NETS"] > "/dev/stderr"
}
endef
export SPARE_REMOVE_AWK

# The first spare input on the first tie net, moved onto the next one
define SPARE_MOVE_AWK
/^NETS / {
	nets = 1
}

/^END NETS/ {
	nets = 0
}

nets && $$1 == "-" && $$2 ~ /^spare_[0-9]+_low$$/ {
	if (moved == "" && match($$0, /\( spare_[0-9]+_[a-z0-9]+_[0-9]+ [A-Za-z0-9]+ \)/)) {
		moved = substr($$0, RSTART, RLENGTH)
		from = $$2
		$$0 = substr($$0, 1, RSTART - 1) substr($$0, RSTART + RLENGTH)
	} else if (moved != "" && to == "") {
		to = $$2
		sub(/^ *- [^ ]+/, "& " moved)
	}
}

{
	print
}

END {
	if (to == "")
		exit 1
	printf "moved.def: %s moved from %s to %s\n", moved, from, to > "/dev/stderr"
}
endef
export SPARE_MOVE_AWK

# Both copies must fail on their own item and on nothing else, against a
# layout that passes.
SPARE_FAIL_DIR = $(OWN_FAIL_DIR)/spares

spare-check-fails:
	@rm -rf $(SPARE_FAIL_DIR)
	@mkdir -p $(SPARE_FAIL_DIR)
	@$(SPARE_CHECK) --def $(SPARE_DEF) --report $(SPARE_FAIL_DIR)/intact.txt --map $(SPARE_FAIL_DIR)/intact_map.txt \
		--removals $(SPARE_FAIL_DIR)/removals.txt > $(SPARE_FAIL_DIR)/intact.log 2>&1 || { \
		grep -E '^(FAIL|SPARE)' $(SPARE_FAIL_DIR)/intact.log; \
		echo "spare-check-fails: $(SPARE_DEF) fails as it is, so its broken copies would show nothing"; exit 1; }
	@cluster=$$(awk '/^# reach_um / { reach = $$3 } !/^#/ && $$2 > reach { print $$1; exit }' \
		$(SPARE_FAIL_DIR)/removals.txt); \
	if [ -z "$$cluster" ]; then echo "spare-check-fails: no cluster whose removal leaves a cell out of reach"; exit 1; fi; \
	awk -v cluster=$$cluster "$$SPARE_REMOVE_AWK" $(SPARE_DEF) $(SPARE_DEF) > $(SPARE_FAIL_DIR)/removed.def || { \
		echo "removed.def: $$cluster not found"; exit 1; }
	@awk "$$SPARE_MOVE_AWK" $(SPARE_DEF) > $(SPARE_FAIL_DIR)/moved.def || { echo "moved.def: no two tie nets found"; exit 1; }
	@for case in removed:coverage moved:ties; do \
		name=$${case%%:*}; expect=$${case##*:}; \
		if $(SPARE_CHECK) --def $(SPARE_FAIL_DIR)/$$name.def --report $(SPARE_FAIL_DIR)/$$name.txt \
			--map $(SPARE_FAIL_DIR)/$${name}_map.txt > $(SPARE_FAIL_DIR)/$$name.log 2>&1; then \
			echo "$$name: the check passed a broken layout"; exit 1; fi; \
		items=$$(awk '$$1 == "FAIL" { sub(/:$$/, "", $$2); print $$2 }' $(SPARE_FAIL_DIR)/$$name.log | sort -u | xargs); \
		if [ "$$items" != "$$expect" ]; then grep -E '^(FAIL|SPARE)' $(SPARE_FAIL_DIR)/$$name.log; \
			echo "$$name: the check failed on '$$items', not on $$expect alone"; exit 1; fi; \
		echo "$$name: fails on $$expect as it should"; \
		grep '^FAIL' $(SPARE_FAIL_DIR)/$$name.log | sed 's/^/    /'; \
	done

# Planted faults of the derivative with four 256x256 SRAMs

.PHONY: w256-fault

# One fault in a derivative's tree: $(call plant_tree_fault,LABEL,TREE,FOLDER,TREE_STAMP,FAULT_FOLDER)
# The patch goes onto the tree as the derivative's patches left it, and must apply exactly. The tree's stamp is then
# removed, so that the next build of the tree makes a clean tree again.
define plant_tree_fault
	@names="$(sort $(basename $(notdir $(wildcard $(5)/*.patch))))"; \
	case " $$names " in *" $(FAULT) "*) ;; *) echo "$(1) fault: FAULT must be one of $$names"; exit 1;; esac; \
	test "$(words $(FAULT))" = 1 || { echo "$(1) fault: FAULT must name one fault"; exit 1; }
	@status=0; \
	patch -p1 --batch --forward -F 0 --no-backup-if-mismatch --reject-file=- -d $(2) \
	    -i $(CURDIR)/$(5)/$(FAULT).patch > $(3)/fault_$(FAULT).log 2>&1 || status=$$?; \
	rm -f $(4); \
	if [ $$status -ne 0 ] || grep -q 'offset' $(3)/fault_$(FAULT).log; then \
	    sed 's/^/    /' $(3)/fault_$(FAULT).log; \
	    echo "$(1) fault: $(FAULT) does not apply cleanly to $(2)"; exit 1; \
	fi
	@echo "$(1) fault: $(FAULT) planted in $(2):$$(sed -n 's/^patching file / /p' $(3)/fault_$(FAULT).log | tr -d '\n')"
endef

# One fault in the derivative's tree: make w256-fault FAULT=NAME
w256-fault: $(W256_DESIGN)
	$(call plant_tree_fault,w256,$(W256_TREE),$(W256_DIR),$(W256_STAMPS)/w256_tree.sha,tests/cases/w256_faults)

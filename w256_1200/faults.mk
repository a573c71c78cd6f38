# Planted faults of the derivative with four 256x256 SRAMs

.PHONY: w256-fault

W256_FAULT_DIR := tests/cases/w256_faults
W256_FAULT_NAMES := $(sort $(basename $(notdir $(wildcard $(W256_FAULT_DIR)/*.patch))))

# One fault in the derivative's tree: make w256-fault FAULT=NAME
# The patch goes onto the tree as the pairing patches left it, and must apply exactly. The tree's stamp is then
# removed, so that the next w256-tree makes a clean tree again.
w256-fault: $(W256_DESIGN)
	@test -n "$(filter $(FAULT),$(W256_FAULT_NAMES))" -a "$(words $(FAULT))" = 1 \
	    || { echo "w256 fault: FAULT must be one of $(W256_FAULT_NAMES)"; exit 1; }
	@status=0; \
	patch -p1 --batch --forward -F 0 --no-backup-if-mismatch --reject-file=- -d $(W256_TREE) \
	    -i $(CURDIR)/$(W256_FAULT_DIR)/$(FAULT).patch > $(W256_DIR)/fault_$(FAULT).log 2>&1 || status=$$?; \
	rm -f $(W256_STAMPS)/w256_tree.sha; \
	if [ $$status -ne 0 ] || grep -q 'offset' $(W256_DIR)/fault_$(FAULT).log; then \
	    sed 's/^/    /' $(W256_DIR)/fault_$(FAULT).log; \
	    echo "w256 fault: $(FAULT) does not apply cleanly to $(W256_TREE)"; exit 1; \
	fi
	@echo "w256 fault: $(FAULT) planted in $(W256_TREE):$$(sed -n 's/^patching file / /p' $(W256_DIR)/fault_$(FAULT).log | tr -d '\n')"

# the top that release 1.1 keeps
# Release 1.1 changes the tile alone, in the top of TOP_REFERENCE_COMMIT, the commit whose flow
# puts the credit ports on the notches' east walls and balances the clock on a measured step of
# one delay buffer. The [frozen] check of signoff/ppg_top_eco.toml
# compares this checkout's top with that commit's own build, made from an archive of the commit
# in a folder of its own at the thread counts that flow/ppg_tile.mk and flow/ppg_top.mk set. A
# top built at other thread counts or from other sources then fails the check.
TOP_REFERENCE_COMMIT = 8de9f13
TOP_REFERENCE = build/reference
TOP_REFERENCE_CPUS ?= 0-6

.PHONY: top-reference

top-reference:
	@if [ "$$(cat $(TOP_REFERENCE)/COMMIT 2>/dev/null)" != "$(TOP_REFERENCE_COMMIT)" ]; then \
	  echo "archive of $(TOP_REFERENCE_COMMIT) into $(TOP_REFERENCE)"; \
	  rm -rf $(TOP_REFERENCE) && mkdir -p $(TOP_REFERENCE) \
	  && git archive $(TOP_REFERENCE_COMMIT) | tar -x -C $(TOP_REFERENCE) \
	  && echo $(TOP_REFERENCE_COMMIT) > $(TOP_REFERENCE)/COMMIT || exit 1; fi
	$(MAKE) -C $(TOP_REFERENCE) tile top TILE_CPUS=$(TOP_REFERENCE_CPUS) TOP_CPUS=$(TOP_REFERENCE_CPUS)

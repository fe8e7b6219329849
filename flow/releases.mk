# Releases 1.0 and 1.1, built from their own commit
#
# Both releases build from the files of their build commit, scripts and
# makefiles included, unpacked into a tree of their own under build/. Nothing
# that later commits change in rtl/, flow/, scripts/ or signoff/ reaches them.
# Release 1.0 is the routed layout of that commit's flow and ECO; release 1.1
# is the functional ECO on it (eco/eco1.patch of that commit). The commit's
# own 'make signoff' signs off both, side by side, as in the run that released
# 1.1. Release 1.1's rows of runs/signoff.csv were committed after its build
# commit, with the record of that run, so the tree takes the table of this
# checkout, whose rows for bdm and bdm-eco1 are run 21's.

RELEASE1_COMMIT = 9ff413c85eca32a770e56075d56b1bdd43bd91c7
RELEASE1_WORK   = build/release-1
RELEASE1_TREE   = $(RELEASE1_WORK)/tree

.PHONY: release-tree release-1.0 release-1.1

# The commit's files, unpacked once
release-tree:
	@if [ ! -f $(RELEASE1_TREE)/.commit ] || [ "$$(cat $(RELEASE1_TREE)/.commit)" != "$(RELEASE1_COMMIT)" ]; then \
	  rm -rf $(RELEASE1_TREE) && mkdir -p $(RELEASE1_TREE) && \
	  git archive --format=tar $(RELEASE1_COMMIT) | tar -x -C $(RELEASE1_TREE) && \
	  mkdir -p $(RELEASE1_TREE)/build && \
	  echo $(RELEASE1_COMMIT) > $(RELEASE1_TREE)/.commit; \
	fi
	cp runs/signoff.csv $(RELEASE1_TREE)/runs/signoff.csv
	@echo "release-tree: $(RELEASE1_TREE) holds commit $(RELEASE1_COMMIT)"

# Release 1.0 alone: flow, ECO, sign-off, own checks and views
release-1.0: release-tree
	$(MAKE) --no-print-directory -C $(RELEASE1_TREE) signoff-release

# Release 1.1, with release 1.0 that it starts from
release-1.1: release-tree
	$(MAKE) --no-print-directory -C $(RELEASE1_TREE) signoff

# Release 2.0, built from its own commit
#
# Release 2.0 builds from the files of 259cbf1, the last commit of that
# release: its RTL, constraints, flow and configuration are those of run 32's
# build commit (df783ab), and it adds the base list that sign-off's rebuilt
# check holds the routed layout to (flow/release_2_0_base.txt). Nothing that
# release 3.0 changes reaches it. The commit's own 'make signoff' builds the
# layout from an empty build/ inside the tree and signs it off with
# signoff/bdm_r2.toml; the tree takes the table of this checkout, whose rows
# for bdm-r2 are run 32's.

RELEASE2_COMMIT = 259cbf18b23c5b809da5406f6e61d16fbc7caeda
RELEASE2_WORK   = build/release-2
RELEASE2_TREE   = $(RELEASE2_WORK)/tree

.PHONY: release-2-tree release-2.0

release-2-tree:
	@if [ ! -f $(RELEASE2_TREE)/.commit ] || [ "$$(cat $(RELEASE2_TREE)/.commit)" != "$(RELEASE2_COMMIT)" ]; then \
	  rm -rf $(RELEASE2_TREE) && mkdir -p $(RELEASE2_TREE) && \
	  git archive --format=tar $(RELEASE2_COMMIT) | tar -x -C $(RELEASE2_TREE) && \
	  mkdir -p $(RELEASE2_TREE)/build && \
	  echo $(RELEASE2_COMMIT) > $(RELEASE2_TREE)/.commit; \
	fi
	cp runs/signoff.csv $(RELEASE2_TREE)/runs/signoff.csv
	@echo "release-2-tree: $(RELEASE2_TREE) holds commit $(RELEASE2_COMMIT)"

# Release 2.0: flow, ECO, base list, sign-off, own checks and views
release-2.0: release-2-tree
	$(MAKE) --no-print-directory -C $(RELEASE2_TREE) signoff

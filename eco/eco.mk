# Zero-length skip ECO

BUILD_DIR ?= build

ECO_HOME := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_APPLY := $(abspath $(ECO_HOME)/apply.sh)
ECO_DIR = $(abspath $(BUILD_DIR))/eco
ECO_TREE_DIR = $(ECO_DIR)/tree

# The tree is made from the last commit. ECO_FROM=worktree takes the working
# tree instead, with its uncommitted changes and without ignored files.
ECO_FROM ?= head

.PHONY: eco-tree eco-walk-proof eco-synth-handler

eco-tree:
	@echo "== ECO tree in $(ECO_TREE_DIR)"
	$(ECO_APPLY) $(if $(filter worktree,$(ECO_FROM)),--worktree) $(ECO_TREE_DIR)

# The walk proof script must run from the root of the tree it checks.
eco-walk-proof: eco-tree
	@echo "== ECO walk: serial against restructured at the handler's ports"
	cd $(ECO_TREE_DIR) && tests/walk_proof/run.sh $(ECO_DIR)/walk_proof

eco-synth-handler: eco-tree
	@echo "== ECO dtu_handler: synthesis"
	$(MAKE) -C $(ECO_TREE_DIR) synth-handler BUILD_DIR=$(ECO_DIR)/build

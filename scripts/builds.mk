# The top that is released, whose final layout the project's checks and the hand-off read

# Make reads the includes of scripts/ in name order, and the others expand these names as they are
# read, so this file must keep a name that sorts first. A definition made before it (on the
# command line, or above the includes) takes precedence.
# Release 1.2's top is the functional ECO on release 1.1's routed top, in a folder of its own and
# signed off under its own configuration. Release 1.1's top stays in $(TOP_DIR) as the ECO's start.
# To run the checks on release 1.1's top instead: RELEASE_TOP_DIR=$(BUILD)/ce_top RELEASE_TOP_SIGNOFF=ce_top.
RELEASE_TOP_DIR ?= $(BUILD)/ce_top_eco
RELEASE_TOP_SIGNOFF ?= ce_top_eco

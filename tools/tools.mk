PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 8

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
SIGNOFF = signoff
EQUIVALENCE = tools/equiv.sh
CHECK_LOG = tools/check_log.sh
NET_LAYERS_HOOK = $(abspath tools/net_layers.tcl)

# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# The router takes OpenROAD's command line, so the flow scripts run unchanged in OpenROAD as well.
LAYOUT = laypnr -exit -no_splash
# Settings of the router's own that every layout session sources after its libraries.
export LAYOUT_HOOK = tools/layout_hook.tcl

# EQUIVALENCE
EQUIVALENCE = tools/equiv.sh

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# ============================================================================
# sim.mk  Simulator command and options
# ============================================================================

SIM_TOOL            ?= poppy

# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

# Four states throughout, one thread for the run and two for the build
SIM_THREADS         := 1
SIM_BUILD_THREADS   := 2
SIM_SEED            := 1
SIM                  = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) --seed $(SIM_SEED)

# Netlists run on the kit's cell models with their specify blocks off, so
# every cell is a gate without delay.
SIM_NETLIST         := -nospecify

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

sim_files            = $(addprefix -f ,$(1))
sim_top              = --top $(1)
sim_define           = $(addprefix +define+,$(1))

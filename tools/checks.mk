# ----------------------------------------------------------------------------
# checks.mk  Simulator and timer commands of the project's checks
# ----------------------------------------------------------------------------

POPPY        ?= poppy
CHECK_TIMER  ?= openroad

# ------------------------------------------------------------ reset check
# Each command takes the file list as its last word; @SEED@ is replaced by
# each of XCHECK_SEEDS in turn.
export XCHECK_RUN        := $(POPPY) sim -nospecify --top xcheck_tb --seed 1 -f
export XCHECK_RANDOM_RUN := $(POPPY) sim -nospecify --top xcheck_tb --seed @SEED@ \
                            --two-state=random:@SEED@ --two-state-module guadiana_esu -f
export XCHECK_SEEDS      := 1 2 3

# ------------------------------------------------------------ scan check
# Gate-level shift of the routed netlist with the kit's cell models, timing
# off, from X.
export SCAN_RUN := $(POPPY) sim -nospecify --top scan_tb --seed 1 -f

# ------------------------------------------------------------ meeting check
# The file list follows the command, then the plusargs of one bench run.
export MEETING_RUN := $(POPPY) sim --threads 1 --build-threads 2 --top tb_guadiana_esu --seed 1 -f

# ------------------------------------------------------------ clock check
export CLOCK_CHECK_TIMER := $(CHECK_TIMER) -exit -no_init -no_splash -threads 4

# ------------------------------------------------------------ bank cases
# The file list follows the command, then the +case= of one run.
export BANK_CASE_RUN := $(POPPY) sim --threads 1 --build-threads 2 --top esu_bank_cases_tb --seed 1 -f

# Clock tree trial for the clock trace: one release's settings with a core period of choice, in a
# folder of its own
#
# Only the clock tree stage runs, on a copy of that release's placed database. The releases' own
# stages are neither read after placement nor written.

source $::env(CLOCK_TRIAL_BASE)
set build_dir $::env(CLOCK_TRIAL_DIR)
set core_period_ps $::env(CLOCK_TRIAL_PERIOD_PS)

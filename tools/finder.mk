#==============================================================================
# finder.mk : thread variable of the changed-register finder
#==============================================================================

# The finder script reads its thread count from this environment variable.
POINTS_THREADS_ENV = EQCHECK_THREADS

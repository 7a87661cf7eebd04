#==============================================================================
# proof.mk : tool command line of the mutant proofs
#==============================================================================

# One mutant case against its RTL unit: CASE_FILE WORK_DIR, then the RTL files
MUTANT_PROOF_RUN = tools/prove_mutant.sh

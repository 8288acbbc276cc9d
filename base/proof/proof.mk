# RELEASE 1.4 PROOFS
# Each patch of base/rtl against the RTL before it, each with broken copies that must fail. Every proof runs even
# when one before it fails, and the target fails if any did.
BASE_PROOF_BUILD ?= build/lsu_base
.PHONY: base_proofs

base_proofs:
	status=0; \
	base/proof/rob_flags/run.sh $(BASE_PROOF_BUILD)/proof_rob_flags || status=1; \
	base/proof/shadow_write/run.sh $(BASE_PROOF_BUILD)/proof_shadow_write || status=1; \
	base/proof/id_decode/run.sh $(BASE_PROOF_BUILD)/proof_id_decode || status=1; \
	exit $$status

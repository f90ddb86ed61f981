# ----------------------------------------------------------------------------
# equiv.mk  Equivalence proofs of the synthesized and final netlists
# ----------------------------------------------------------------------------

EQUIV_TOOL_FILES := tools/equiv.sh tools/equiv.mk

# ------------------------------------------------------------ proofs
# RTL to synthesized netlist, then synthesized to final netlist
# $(1) RTL files, package first
define run_equiv
RTL="$(1)" tools/equiv.sh
endef

# ------------------------------------------------------------ self-test
# A copy of each netlist with one gate swapped must be rejected.
define run_equiv_selftest
RTL="$(1)" tools/equiv.sh selftest
endef

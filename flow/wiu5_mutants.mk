# Equivalence proofs of the sign-off's surviving mutants of the five-collector derivative. Each
# mutation is described in wiu5/mutants/ and is made on a copy of the derivative's RTL; the proof
# compares that copy with the original at the list engine's ports, both from one power-up state. The
# source make file comes later, so the sources' path is spelled out here.

MUTANT_PROOFS := $(BUILD)/mutant_proofs
MUTANT_SOURCES := $(BUILD)/wiu5_src
MUTANT_SURVIVORS := $(sort $(wildcard wiu5/mutants/*.toml))
MUTANT_OBSERVABLE := wiu5/mutants/observable/launch-mask.toml
MUTANT_MODELS := sim/macros/fakeregfile_32x46.sv sim/cells/ICGx1_ASAP7_75t_L.sv
MUTANT_RUN = $(PYTHON) scripts/mutant_equiv.py --sources $(MUTANT_SOURCES)/rtl --models $(MUTANT_MODELS) \
  --out $(MUTANT_PROOFS)

.PHONY: wiu5-mutant-proofs wiu5-mutant-proof-check $(MUTANT_SURVIVORS:wiu5/mutants/%.toml=wiu5-mutant-proof-%)

# Each proof is one single-threaded solver, so make -j 4 keeps to four threads.
wiu5-mutant-proofs: $(MUTANT_SURVIVORS:wiu5/mutants/%.toml=wiu5-mutant-proof-%)

$(MUTANT_SURVIVORS:wiu5/mutants/%.toml=wiu5-mutant-proof-%): wiu5-mutant-proof-%: wiu5/mutants/%.toml $(MUTANT_SOURCES)/applied
	$(MUTANT_RUN) $<

# The proof must find the difference that an observable mutant makes (exit 1), not pass or give up.
wiu5-mutant-proof-check: $(MUTANT_OBSERVABLE) $(MUTANT_SOURCES)/applied
	$(MUTANT_RUN) $<; status=$$?; test $$status -eq 1 || { echo "expected a difference, got exit $$status"; exit 1; }

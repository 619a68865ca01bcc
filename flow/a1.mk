# Respin A1 sources

# The frozen A0 sources stay as they are. A1 is their copy in build/a1/src with
# one patch of eco/ applied per change: a1a (gain-step flag stops the commit)
# and a1b (residuals saturate at -32767).
A1_CHANGES ?= a b
A1_SRC ?= build/a1/src
A1_DESIGN ?= build/a1/design.json

.PHONY: a1-rtl a1-cases

a1-rtl:
	@for change in $(A1_CHANGES); do \
	  case $$change in a|b) ;; *) echo "a1-rtl: unknown change '$$change', use a, b or both"; exit 1;; esac; \
	done
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)/tests
	cp -r rtl tb model design.json $(A1_SRC)/
	cp -r tests/cases $(A1_SRC)/tests/
	@for change in $(A1_CHANGES); do \
	  for file in eco/a1$${change}_*.patch; do \
	    echo "a1-rtl: applying $$file"; \
	    patch -d $(A1_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$file || exit 1; \
	  done; \
	done

	# Point the design file at the copy, from the project root where sign-off and synthesis run.
	# The cases stay at the root, where the A1 cases are committed beside those of A0.
	sed -e 's#"rtl/#"$(A1_SRC)/rtl/#' -e 's#"tb/#"$(A1_SRC)/tb/#' -e 's#"model/#"$(A1_SRC)/model/#' \
	  $(A1_SRC)/design.json > $(A1_DESIGN).new && mv $(A1_DESIGN).new $(A1_DESIGN)
	@echo "a1-rtl: $(A1_SRC) holds A0 with change(s) $(A1_CHANGES), described by $(A1_DESIGN)"

# Model cases of each A1 change, in tests/cases/a1a_gain_step and tests/cases/a1b_saturate
a1-cases:
	$(PYTHON) model/cases.py --a1

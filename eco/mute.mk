# release 1.3.1: release 1.3 with the MUTE field, as eco/mute.patch applied to a copy in build/mute

MUTE_TREE = build/mute

.PHONY: mute-tree mute-model-check mute-bench

mute-tree:
	rm -rf $(MUTE_TREE)
	mkdir -p $(MUTE_TREE)/doc
	cp -r rtl model tb tests constraints flow design.json $(MUTE_TREE)/
	cp doc/spec.rst $(MUTE_TREE)/doc/
	find $(MUTE_TREE) -name __pycache__ -prune -exec rm -rf {} +

	# no fuzz, and a patch that is already in or only partly fits stops here
	patch -p1 -d $(MUTE_TREE) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < eco/mute.patch
	test -z "$$(find $(MUTE_TREE) -name '*.rej' -o -name '*.orig')"

	# vectors of the patched model
	rm -rf $(MUTE_TREE)/tests/cases
	cd $(MUTE_TREE) && $(PYTHON) model/gen_vectors.py
	$(PYTHON) eco/mute_design.py design.json $(MUTE_TREE)

mute-model-check: mute-tree
	$(PYTHON) $(MUTE_TREE)/model/test_model.py

mute-bench: mute-tree
	signoff run signoff/tdi_mute.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/mute_bench

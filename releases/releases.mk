# Released layouts, each rebuilt from its own commit. The commit is exported
# into build/release-VERSION/src (a folder of its own with its own build/),
# built there with that commit's make at a fixed thread count, and its final
# DEF is checked against the SHA-256 recorded here in release_VERSION.sha256.
# A clone without the release's commit stops with a plain message. The
# release commits are named by hash, since tags do not reach main.

RELEASE_THREADS := 8

release_commit_1.0 := 15af21ab566fad648837d293f53fea199299e2ee
release_target_1.0 := gds
release_commit_1.1 := 60119c94e55cf7932f8b97b9fc84afb416c40cbf
release_target_1.1 := eco
release_commit_2.0.1 := 78e18f0d8473650e76e720a938d137d60382865d
release_target_2.0.1 := gds
release_commit_2.1 := 48f17fe158240f2f4b6d3150658be49ca3626c61
release_target_2.1 := gds
release_commit_2.2 := bfff4f1c491c6737d592c2f680dcf13c348299a2
release_target_2.2 := gds
# Release 2.2.1 is an ECO on release 2.2's routed database, which is rebuilt
# here first and handed to the ECO's own make as its start
release_commit_2.2.1 := b4e06efaf8bc51610dc9fe01fadeeebbb00914ee
release_target_2.2.1 := eco-gds
release_deps_2.2.1 := release-2.2
release_args_2.2.1 := ECO_START=$(CURDIR)/build/release-2.2/src/build/lahr_orb
# Release 2.2.2 is an ECO on release 2.2.1's routed database, which its own
# make builds first on the rebuilt release 2.2
release_commit_2.2.2 := 74f5b74caaa8847f516a03955058a0c692dcf612
release_target_2.2.2 := eco2-gds
release_deps_2.2.2 := release-2.2
release_args_2.2.2 := ECO_START=$(CURDIR)/build/release-2.2/src/build/lahr_orb

# release_rule VERSION
define release_rule
.PHONY: release-$(1)
release-$(1): $$(release_deps_$(1))
	@git cat-file -e $$(release_commit_$(1))^{commit} 2>/dev/null || { \
		echo "release $(1) is commit $$(release_commit_$(1)), which this clone does not hold:"; \
		echo "clone the repository with its full history (git fetch --unshallow) to rebuild it"; exit 1; }
	@mkdir -p build/release-$(1)/src
	@git archive $$(release_commit_$(1)) | tar -x -C build/release-$(1)/src
	@echo "release $(1): commit $$(release_commit_$(1)) exported to build/release-$(1)/src"
	$$(MAKE) -C build/release-$(1)/src THREADS=$$(RELEASE_THREADS) $$(release_args_$(1)) $$(release_target_$(1))
	@cd build/release-$(1)/src && sha256sum --quiet -c $$(CURDIR)/releases/release_$(1).sha256 \
		|| { echo "release $(1): the rebuilt final DEF is not the released one"; exit 1; }
	@echo "release $(1): final DEF matches its recorded SHA-256 $$$$(cut -c1-16 releases/release_$(1).sha256)..."
endef
$(foreach version,1.0 1.1 2.0.1 2.1 2.2 2.2.1 2.2.2,$(eval $(call release_rule,$(version))))

# The start of the grade's frozen check
RELEASE_1.1_DEF := build/release-1.1/src/build/eco/final/lahr_orb.def

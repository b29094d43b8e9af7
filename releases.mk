SHELL = /bin/bash
.SHELLFLAGS = -euo pipefail -c

RELEASE_DIR ?= build/releases

# release 1.0.1
RELEASE_1.0.1_COMMIT = 7e67025f2fe4694027440aa45ce38c450a3b8de6
RELEASE_1.0.1_DEF_SHA256 = 68bbf7f6231c881feb333013a5cf2b6a7b9ae4d3d1879cb070e0a851773326d3

# release 1.1
# The ECO was run at aa820da. eebadc8 is taken because its README documents the make targets that it has, where
# aa820da's README does not mention make eco at all. The commits between them change documents and add the target
# eco-gatesim-released only, so make eco runs the same recipes on the same files.
RELEASE_1.1_COMMIT = eebadc882112f308a07c7a82cf88f8cc5aec5851
RELEASE_1.1_ECO_DEF_SHA256 = e7b320e7556b74a43d2e3b00e980048d4a543ef48b9be28a8012ac41d5a8e08f

# release 1.2
RELEASE_1.2_COMMIT = 820103f0ab1567dafaa69c15a50de4afb1490137
RELEASE_1.2_DEF_SHA256 = cabc99d62a4063ef49e1179e3dd0cae3ac801468e309f6b7407051d1907cc1b7

# release 1.3: the tall layout of release 1.2 and the wide derivative, both from one netlist
RELEASE_1.3_COMMIT = 7772e79f5722e1be8b32b0a54a18170a1730aae5
RELEASE_1.3_DEF_SHA256 = cabc99d62a4063ef49e1179e3dd0cae3ac801468e309f6b7407051d1907cc1b7
RELEASE_1.3_WIDE_DEF_SHA256 = ba9c908eb519600c37753e0e3a6aa628fbf9ae0694a19de1ad72786e2632add8

# release 1.4: memory clock gates, threshold recovery and clock balance in both layouts (run 020)
RELEASE_1.4_COMMIT = fd14a82c3465bf45512c4d3430307bd7e7297839
RELEASE_1.4_DEF_SHA256 = 744b1464b5ac082b183dd4c41070a40307581a9a1f3d7707869b85427b666dc8
RELEASE_1.4_WIDE_DEF_SHA256 = 7ff96cd9476c4bb27ff7c89d1a402142d0bc3c947df69b5b9a9edb557beff816

# The release's own make runs with an empty environment apart from the installed tools' paths, and with an empty
# HOME inside the worktree. Variables that this tree exports or takes on the command line, such as the thread
# counts, would otherwise reach the release's flow, and its layout repeats only at that commit's default counts.
release_env = env -i PATH="$$PATH" LANG=C.UTF-8 HOME="$(abspath $(1))/build/home" \
  $${FLOW_HOME:+FLOW_HOME="$$FLOW_HOME"} $${PYTHON_EXE:+PYTHON_EXE="$$PYTHON_EXE"} \
  $${TMPDIR:+TMPDIR="$$TMPDIR"} $${TERM:+TERM="$$TERM"}

# worktree of a release, its own build folder, and its own make goal
# 1: release, 2: commit, 3: goal
define release_build
	@git cat-file -e $(2)^{commit} 2>/dev/null || { echo "FAIL release $(1): commit $(2) is not in this clone" \
	  "(a shallow clone?); fetch the full history, for example with git fetch --unshallow"; exit 1; }
	@test -d "$${FLOW_HOME:-}/platforms/asap7" \
	  || { echo "FAIL release $(1): FLOW_HOME does not name the installed flow with its asap7 platform"; exit 1; }

	git worktree remove --force $(RELEASE_DIR)/$(1) 2>/dev/null || true
	rm -rf $(RELEASE_DIR)/$(1)
	git worktree prune
	@mkdir -p $(RELEASE_DIR)
	git worktree add --detach $(RELEASE_DIR)/$(1) $(2)

	@if [ -L $(RELEASE_DIR)/$(1)/build ]; then rm $(RELEASE_DIR)/$(1)/build; fi
	mkdir -p $(RELEASE_DIR)/$(1)/build/home

	@log=$(RELEASE_DIR)/$(1)/build/release.log; start=$$(date +%s); \
	  echo "release $(1): make $(3) at $$(git -C $(RELEASE_DIR)/$(1) rev-parse HEAD), started $$(date -u '+%F %T') UTC" | tee $$log; \
	  if ! $(call release_env,$(RELEASE_DIR)/$(1)) make -C $(RELEASE_DIR)/$(1) $(3) 2>&1 | tee -a $$log; then \
	    echo "FAIL release $(1): make $(3) failed, log in $$log"; exit 1; fi; \
	  echo "release $(1): make $(3) took $$(( $$(date +%s) - start )) s" | tee -a $$log
endef

# sha-256 of a file against the released one; sets status to 1 on a difference
# 1: release, 2: file, 3: released sum
define release_compare
if [ -f $(2) ]; then actual=$$(sha256sum < $(2) | cut -c1-64); else actual=missing; fi; \
  if [ "$$actual" = $(3) ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
  echo "$$verdict release $(1): $(2) sha256 $$actual, released $(3)" | tee -a $(RELEASE_DIR)/$(1)/build/release.log
endef

.PHONY: release-1.0.1 release-1.1 release-1.2 release-1.3 release-1.4

release-1.0.1:
	$(call release_build,1.0.1,$(RELEASE_1.0.1_COMMIT),final)
	@status=0; \
	  $(call release_compare,1.0.1,$(RELEASE_DIR)/1.0.1/build/flow/6_final.def,$(RELEASE_1.0.1_DEF_SHA256)); \
	  exit $$status

# make eco builds release 1.0.1's final database first, then the ECO on it
release-1.1:
	$(call release_build,1.1,$(RELEASE_1.1_COMMIT),eco)
	@status=0; \
	  $(call release_compare,1.1,$(RELEASE_DIR)/1.1/build/flow/6_final.def,$(RELEASE_1.0.1_DEF_SHA256)); \
	  $(call release_compare,1.1,$(RELEASE_DIR)/1.1/build/eco/flow/6_final.def,$(RELEASE_1.1_ECO_DEF_SHA256)); \
	  exit $$status

release-1.2:
	$(call release_build,1.2,$(RELEASE_1.2_COMMIT),final)
	@status=0; \
	  $(call release_compare,1.2,$(RELEASE_DIR)/1.2/build/flow/6_final.def,$(RELEASE_1.2_DEF_SHA256)); \
	  exit $$status

# the wide layout is built second, in the same worktree, from the netlist that the tall one built
release-1.3:
	$(call release_build,1.3,$(RELEASE_1.3_COMMIT),final)
	@log=$(RELEASE_DIR)/1.3/build/release.log; start=$$(date +%s); \
	  if ! $(call release_env,$(RELEASE_DIR)/1.3) make -C $(RELEASE_DIR)/1.3 final LAYOUT=wide 2>&1 | tee -a $$log; then \
	    echo "FAIL release 1.3: make final LAYOUT=wide failed, log in $$log"; exit 1; fi; \
	  echo "release 1.3: make final LAYOUT=wide took $$(( $$(date +%s) - start )) s" | tee -a $$log
	@status=0; \
	  $(call release_compare,1.3,$(RELEASE_DIR)/1.3/build/flow/6_final.def,$(RELEASE_1.3_DEF_SHA256)); \
	  $(call release_compare,1.3,$(RELEASE_DIR)/1.3/build/flow-wide/6_final.def,$(RELEASE_1.3_WIDE_DEF_SHA256)); \
	  exit $$status

# as release 1.3: the wide layout second, in the same worktree
release-1.4:
	$(call release_build,1.4,$(RELEASE_1.4_COMMIT),final)
	@log=$(RELEASE_DIR)/1.4/build/release.log; start=$$(date +%s); \
	  if ! $(call release_env,$(RELEASE_DIR)/1.4) make -C $(RELEASE_DIR)/1.4 final LAYOUT=wide 2>&1 | tee -a $$log; then \
	    echo "FAIL release 1.4: make final LAYOUT=wide failed, log in $$log"; exit 1; fi; \
	  echo "release 1.4: make final LAYOUT=wide took $$(( $$(date +%s) - start )) s" | tee -a $$log
	@status=0; \
	  $(call release_compare,1.4,$(RELEASE_DIR)/1.4/build/flow/6_final.def,$(RELEASE_1.4_DEF_SHA256)); \
	  $(call release_compare,1.4,$(RELEASE_DIR)/1.4/build/flow-wide/6_final.def,$(RELEASE_1.4_WIDE_DEF_SHA256)); \
	  exit $$status

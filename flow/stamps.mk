# Stage stamps

STAMPS = $(BUILD)/stamps

# Keep the stamps of a dry run apart
# make -n and -q run the stamp rules as well, because only these can tell what would rerun. They write into a
# folder of their own, so that the stamps of the real build stay as that build left them.
make_options = $(firstword -$(MAKEFLAGS))
dry_run = $(findstring n,$(make_options))$(findstring q,$(make_options))
stamp = $(STAMPS)$(if $(dry_run),/dry)/$(1)

# Name the settings that scripts read from the environment
setting_pattern = (env\(|env\["|environ\.get\(")[A-Za-z0-9_]+
setting_names = $(sort $(shell grep -ohE '$(setting_pattern)' /dev/null $(filter %.tcl %.py,$(1)) | sed -E 's/.*[^A-Za-z0-9_]//'))

# List one setting a line
define newline


endef

# Declare a stage's stamp
# The stage depends on its stamp, which lists the digest of every file that the stage reads and the value of every
# setting that its scripts read, and which is rewritten only when that list changes. The arguments are the stage,
# the stage before it, the files that the stage reads with the earlier stage's output first, and the files that the
# earlier stage writes beside that output.
define stage_stamp_rule
$(call stamp,$(1)): private export STAMP_FILES = $(3) $(4)
$(call stamp,$(1)): private export STAMP_SETTINGS = $$(foreach name,$$(call setting_names,$(3)),$$(name)=$$($$(name))$$(newline))
$(call stamp,$(1)): $(3) FORCE
	+@flow/stamp.sh $$@ $(STAMPS)/$(1)$(if $(2), $(call stamp,$(2)))
endef
stage_stamp = $(eval $(call stage_stamp_rule,$(1),$(2),$(3),$(4)))

FORCE:

.PHONY: FORCE

# Content stamps for the flows

ifndef CONTENT_MK_INCLUDED
CONTENT_MK_INCLUDED := 1

# A stamp file's date moves only when the names or the contents of the files
# that it covers change, so that stages redo on a change of content, not of
# date (a checkout rewrites every date). A new stamp is dated at the epoch,
# since a build that it finds has nothing to compare against:
# $(call content_stamp,name,files)
STAMP_DIR ?= $(CURDIR)/build/stamps
content_stamp = $(shell mkdir -p $(STAMP_DIR) && \
    { echo $(sort $(2)); cat $(sort $(2)); } | md5sum > $(STAMP_DIR)/$(1).new && \
    if [ ! -f $(STAMP_DIR)/$(1).sum ]; then mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sum; touch -d @0 $(STAMP_DIR)/$(1).sum; \
    elif cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sum; then rm -f $(STAMP_DIR)/$(1).new; \
    else mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sum; fi; echo $(STAMP_DIR)/$(1).sum)

endif

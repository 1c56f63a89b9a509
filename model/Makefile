# Jitter-buffer ordering models

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
export BUILD THREADS LIMIT

CHECK = sh ./check.sh

# One thread finds the shortest counterexample first, so its message is fixed.
# A liveness run explores every state, so it keeps all threads.
TRACE = THREADS=1 sh ./check.sh
MESSAGES = jitter_messages.m
PIPELINE = depacketizer_pipeline.m
PW_RUN = NETWORK_CORRUPTS=false PW_CHANGES=true
PORT_RUN = NETWORK_CORRUPTS=false PW_CHANGES=true PORT_CHANGES=true

.PHONY: all runs counterexamples clean

all: runs counterexamples

# Check the rules as changed, each run must pass
runs:
	$(CHECK) messages_network $(MESSAGES) pass
	$(CHECK) messages_pw_changes $(MESSAGES) pass $(PW_RUN)
	$(CHECK) messages_port_changes $(MESSAGES) pass $(PORT_RUN)
	$(CHECK) pipeline_pw_changes $(PIPELINE) pass
	$(CHECK) pipeline_port_changes $(PIPELINE) pass PORT_CHANGES=true

# Undo one rule change at a time, each run must find its counterexample
counterexamples:
	$(TRACE) ordering_lock_bad_fcs $(MESSAGES) \
	  "a pseudowire is locked only by its own good packet" \
	  LOCK_AT_COMMIT=false
	$(TRACE) ordering_disable_mid_packet $(MESSAGES) \
	  "played data for an unlocked pseudowire" \
	  $(PW_RUN) DISABLE_MARKS_PACKET=false
	$(TRACE) ordering_port_reset_stale $(MESSAGES) \
	  "played data written for another frame" \
	  $(PORT_RUN) PORT_DOWN_CLEARS_ARRIVALS=false PORT_DOWN_UNLOCKS=false
	$(TRACE) ordering_port_reset_mid_packet $(MESSAGES) \
	  "played data for an unlocked pseudowire" \
	  $(PORT_RUN) PORT_DOWN_MARKS_PACKET=false
	$(TRACE) ordering_header_port_down $(MESSAGES) \
	  "frame committed after its playout started" \
	  $(PORT_RUN) HEADER_NEEDS_PORT=false
	$(TRACE) ordering_write_port_down $(MESSAGES) \
	  "write request at a port that is down" \
	  $(PORT_RUN) CHECK_BEFORE_WRITE=false
	$(CHECK) ordering_write_port_down_waits $(MESSAGES) \
	  "depacketizer returns to idle" \
	  $(PORT_RUN) CHECK_BEFORE_WRITE=false DOWN_PORT_REFUSES_WRITES=false
	$(TRACE) ordering_commit_take_same_cycle $(PIPELINE) \
	  "frame committed after its playout started" \
	  CONTEXTS_ONE_AT_A_TIME=false
	$(TRACE) ordering_commit_disable_same_cycle $(PIPELINE) \
	  "played data for an unlocked pseudowire" \
	  SPI_BEFORE_CHECKS=false

clean:
	rm -rf $(BUILD)

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
export THREADS LIMIT

CHECK = ./check.sh $(BUILD)

FABRIC = fabric fabric-two-resets \
	fabric-join-unnumbered fabric-join-early fabric-join-no-acknowledge fabric-drain-released

PIPELINE = pipeline pipeline-one-bank \
	pipeline-stale-match pipeline-drain-released pipeline-no-park-queue \
	pipeline-free-on-last-built pipeline-hit-before-match

.PHONY: all $(FABRIC) $(PIPELINE)

all: $(FABRIC) $(PIPELINE)

# message model
fabric:
	$(CHECK) $@ fabric.m pass

fabric-two-resets:
	$(CHECK) $@ fabric.m pass 's/^  RESETS: 1;/  RESETS: 2;/' 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/'

fabric-join-unnumbered:
	$(CHECK) $@ fabric.m "another page's answer" 's/^  RESETS: 1;/  RESETS: 3;/' \
		's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/' 's/^  JOIN_NUMBERED: true;/  JOIN_NUMBERED: false;/'

fabric-join-early:
	$(CHECK) $@ fabric.m 'invariant "no shot-down page cached or delivered" failed' \
		's/^  JOIN_AFTER_DRAIN: true;/  JOIN_AFTER_DRAIN: false;/'

fabric-join-no-acknowledge:
	$(CHECK) $@ fabric.m 'violated' 's/^  ENTRIES: 2;/  ENTRIES: 1;/' \
		's/^  JOIN_ACKNOWLEDGES: true;/  JOIN_ACKNOWLEDGES: false;/'

fabric-drain-released:
	$(CHECK) $@ fabric.m 'deadlock' 's/^  KEEP_EMPTY_DRAIN: true;/  KEEP_EMPTY_DRAIN: false;/'

# lookup pipeline
pipeline:
	$(CHECK) $@ pipeline.m pass

pipeline-one-bank:
	$(CHECK) $@ pipeline.m pass 's/^  BANKS: 2;/  BANKS: 1;/' 's/^  LANE_ORDER_CHOICE: true;/  LANE_ORDER_CHOICE: false;/'

pipeline-stale-match:
	$(CHECK) $@ pipeline.m "another page's translation" \
		's/^  CLEAR_ALLOCATED_MATCH: true;/  CLEAR_ALLOCATED_MATCH: false;/'

pipeline-drain-released:
	$(CHECK) $@ pipeline.m 'deadlock' 's/^  KEEP_EMPTY_DRAIN: true;/  KEEP_EMPTY_DRAIN: false;/'

pipeline-no-park-queue:
	$(CHECK) $@ pipeline.m 'two parks in one cycle' 's/^  PARK_QUEUE: true;/  PARK_QUEUE: false;/'

pipeline-free-on-last-built:
	$(CHECK) $@ pipeline.m 'ahead of an older one' \
		's/^  FREE_AFTER_EVERY_REPLAY: true;/  FREE_AFTER_EVERY_REPLAY: false;/'

pipeline-hit-before-match:
	$(CHECK) $@ pipeline.m 'ahead of an older one' 's/^  MATCH_BEFORE_HIT: true;/  MATCH_BEFORE_HIT: false;/'

# physical flow, stage by stage; a stage reruns only when its inputs' content changes
FLOW_STAGE = scripts/flow_stage.sh

.PHONY: lane-synth lane-floorplan lane-place lane-report lane-cts lane-grt lane-route lane-final lane-views
lane-synth:
	$(FLOW_STAGE) lane synth
lane-floorplan: lane-synth
	$(FLOW_STAGE) lane floorplan
lane-place: lane-floorplan
	$(FLOW_STAGE) lane place
lane-report: lane-place
	$(FLOW_STAGE) lane report
lane-cts: lane-place
	$(FLOW_STAGE) lane cts
lane-grt: lane-cts
	$(FLOW_STAGE) lane grt
lane-route: lane-grt
	$(FLOW_STAGE) lane route
lane-final: lane-route
	$(FLOW_STAGE) lane final
lane-eco: lane-final
	$(FLOW_STAGE) lane eco
lane-views: lane-final
	$(FLOW_STAGE) lane views
lane-views-placed: lane-place
	$(FLOW_STAGE) lane views_placed

.PHONY: carnarvon-synth carnarvon-floorplan carnarvon-place carnarvon-report carnarvon-cts carnarvon-grt carnarvon-route carnarvon-final
# the top is synthesized and placed against the placed lane's views
carnarvon-synth: lane-views-placed
	$(FLOW_STAGE) carnarvon synth
carnarvon-floorplan: carnarvon-synth lane-views-placed
	$(FLOW_STAGE) carnarvon floorplan
carnarvon-place: carnarvon-floorplan
	$(FLOW_STAGE) carnarvon place
carnarvon-report: carnarvon-place
	$(FLOW_STAGE) carnarvon report
carnarvon-cts: carnarvon-place lane-views
	$(FLOW_STAGE) carnarvon cts
carnarvon-grt: carnarvon-cts
	$(FLOW_STAGE) carnarvon grt
carnarvon-route: carnarvon-grt
	$(FLOW_STAGE) carnarvon route
carnarvon-final: carnarvon-route
	$(FLOW_STAGE) carnarvon final
carnarvon-eco: carnarvon-final
	$(FLOW_STAGE) carnarvon eco

# the placed blocks against the floorplan and scan targets
.PHONY: check-floorplan check-floorplan-lane
check-floorplan-lane: lane-place
	BLOCK=lane openroad -exit -no_splash -threads 8 scripts/check_floorplan.tcl
check-floorplan: check-floorplan-lane carnarvon-place
	BLOCK=carnarvon openroad -exit -no_splash -threads 8 scripts/check_floorplan.tcl

# constraints and taps before routing: the placed lane, and the top's netlist
.PHONY: early
early: lane-place carnarvon-synth
	signoff run signoff/lane.toml -j 8 --early build/flow/lane/placed.odb --out build/flow/signoff-early-lane
	signoff run signoff/carnarvon.toml -j 8 -D lane_views=build/flow/lane/views_placed --early build/flow/carnarvon/synth.v --out build/flow/signoff-early-carnarvon

# continuous integration: the lane through global placement, and its own checks
.PHONY: lane-global ci-flow ci-early ci-check-floorplan
lane-global: lane-floorplan
	$(FLOW_STAGE) lane global
ci-flow: lane-global
	CHECK_DB=build/flow/lane/global_placed.odb openroad -exit -no_splash -threads 8 scripts/check_placed.tcl
ci-early: lane-global carnarvon-synth
	scripts/signoff_verdict.sh signoff run signoff/lane.toml -j 8 --early build/flow/lane/global_placed.odb --out build/ci/early-lane
	scripts/signoff_verdict.sh signoff run signoff/carnarvon.toml -j 8 -D lane_views=build/flow/lane/views_placed --early build/flow/carnarvon/synth.v --out build/ci/early-carnarvon
ci-check-floorplan: lane-global
	BLOCK=lane CHECK_DB=build/flow/lane/global_placed.odb CHECK_GLOBAL=1 openroad -exit -no_splash -threads 8 scripts/check_floorplan.tcl

# layout pictures for the documents
.PHONY: images
images: lane-final carnarvon-place carnarvon-grt carnarvon-eco
	IMAGE_DB=build/flow/lane/final.odb IMAGE_WIDTH=300 IMAGE_PNG=$(CURDIR)/doc/images/lane_routed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image_batch.tcl
	IMAGE_DB=build/flow/carnarvon/placed.odb IMAGE_WIDTH=700 IMAGE_PNG=$(CURDIR)/doc/images/carnarvon_placed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image_batch.tcl
	IMAGE_DB=build/flow/carnarvon/grt.odb IMAGE_WIDTH=1400 IMAGE_PNG=$(CURDIR)/doc/images/carnarvon_tree.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image_batch.tcl
	IMAGE_DB=build/flow/carnarvon/eco.odb IMAGE_DENSITY=0 IMAGE_WIDTH=1400 IMAGE_PNG=$(CURDIR)/doc/images/carnarvon_routed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image_batch.tcl

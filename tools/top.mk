# Top-level rules beside the level rules of tools.mk, which must be included first

.PHONY: groute-andover_tog

# first global route, with the route usage across the spine and strip
groute-andover_tog: $(andover_tog_RESULTS)/5_1_grt.odb
$(andover_tog_RESULTS)/5_1_grt.odb: $(andover_tog_RESULTS)/4_cts.odb
	$(andover_tog_FLOW) do-5_1_grt

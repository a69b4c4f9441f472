violation type: Metal Spacing
	srcs: net:VDD net:delaynet_1_ring_clk
	bbox = (129.3340, 100.7190) - (129.3710, 100.7460) on Layer M2

# ==============================================================================
# ir_hot_spot.awk    VDD pins of one 50 um tile lowered 10 mV
# ==============================================================================

# Fields are counted from the end, because an instance name may hold a comma.
BEGIN { FS = OFS = "," }

NR > 1 && $(NF - 2) >= 1000 && $(NF - 2) < 1050 && $(NF - 1) >= 1300 && $(NF - 1) < 1350 {
    $NF = sprintf("%.6f", $NF - 0.010)
}

{ print }

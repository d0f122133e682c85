# Layout tool command of its own that the cluster's clock and routing
# stages call: wire estimates that foretell extraction by its rules
proc layout_estimates_from_rules {rules} {
    set_extraction_rules_file $rules
}

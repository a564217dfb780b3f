# Speed grade of 1.0 GHz

# Core clock period, in ps
set core_period 1000

# Bank partition budgets, in ps outside the partition
set bank_budget_config 760
set bank_budget_intake 600
set bank_budget_credit 600
set bank_budget_grant 600
set bank_budget_eviction 780
set bank_budget_release 700
set bank_budget_status 700
set bank_budget_scan_in 700
set bank_budget_scan_out 780

# Update partition budgets, in ps outside the partition
set update_budget_config 700
set update_budget_read_data 700
set update_budget_eviction 600
set update_budget_credit 700
set update_budget_release 700
set update_budget_axi_request 700
set update_budget_axi_write_valid 830
set update_budget_axi_ready_in 700
set update_budget_axi_response 640
set update_budget_axi_ready_out 830
set update_budget_scan_in 700
set update_budget_scan_out 720

# Partition budgets in scan shift, in ps outside the partition
set bank_budget_shift 3000
set update_budget_shift 3000

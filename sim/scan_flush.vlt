`verilator_config

// Keep the partition one module
// The top holds four partitions, and inlined they would be compiled four times.
no_inline -module "ssb_part"

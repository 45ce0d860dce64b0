// ==========================================================================
// start_state.vlt   Signals that the start-state harness writes
// ==========================================================================

`verilator_config

public_flat_rw -module "omp" -var "reset_meta"
public_flat_rw -module "omp" -var "reset_seen"
public_flat_rw -module "omp" -var "reset_seen_intake"
public_flat_rw -module "omp" -var "release_q"
public_flat_rw -module "omp" -var "core_rst_n"
public_flat_rw -module "omp" -var "intake_rst_n"
public_flat_rw -module "omp" -var "region_rst_n"

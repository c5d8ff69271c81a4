`verilator_config
// Let the bench upset the answer word that the register bridge holds
public_flat_rw -module "register_bridge" -var "held_answer"
public_flat_rw -module "register_bridge" -var "answer_launch"
// Let the bench upset the request that the engine holds while a store answers
public_flat_rw -module "engine_control" -var "request_state_bits"
public_flat_rw -module "engine_control" -var "address_parity"
public_flat_rw -module "engine_control" -var "request_parity"

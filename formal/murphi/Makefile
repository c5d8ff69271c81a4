# Protocol models

BUILD ?= ../../build/murphi

.PHONY: all link bank rate register mutants

all: link bank rate register mutants

link:
	./run_model.sh link.m pass $(BUILD)

bank:
	./run_model.sh bank.m pass $(BUILD)

rate:
	./run_model.sh rate.m pass $(BUILD)

register:
	./run_model.sh register.m pass $(BUILD)

# Planted faults that each model must catch
mutants:
	./run_model.sh link.m error $(BUILD) 's/if m.fresh & rx\[l\].may_calibrate then/if true then/'
	./run_model.sh bank.m error $(BUILD) 's/sweep.cancelled := true;/sweep.cancelled := false;/'
	./run_model.sh rate.m error $(BUILD) 's/  READ_CYCLE: 3;/  READ_CYCLE: 6;/'
	./run_model.sh rate.m error $(BUILD) 's/  READ_CYCLE: 3;/  READ_CYCLE: 7;/'
	./run_model.sh rate.m error $(BUILD) 's/  SECOND_SEED_CYCLE: 8;/  SECOND_SEED_CYCLE: 7;/'
	./run_model.sh register.m error $(BUILD) 's/  & !(outstanding & a_view_answer != a_ack)/  \& true/'
	./run_model.sh register.m error $(BUILD) 's/  elsif !a_active() | a_view_reset | !target_lock | parked then/  elsif !a_active() | a_view_reset | !target_lock then/'
	./run_model.sh bank.m error $(BUILD) 's/sweep.cancelled := sweep.cancelled | sweep.addr = a;/sweep.cancelled := sweep.cancelled;/'
	./run_model.sh bank.m error $(BUILD) 's/  if booking.owed then/  if false then/'
	./run_model.sh bank.m error $(BUILD) 's/      if written \& sweep.active \& sweep.addr = a then/      if sweep.active \& sweep.addr = a then/'

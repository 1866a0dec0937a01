# Matrix compiler tests, plant images and stimuli

PLANT_DIR := $(BUILD)/plants
PLANTS := inverter_rl buck_boost coupled two_bridges seven_legs
PLANT_IMAGES := $(foreach p,$(PLANTS),$(PLANT_DIR)/$(p).load)
PLANT_STIMULI := $(foreach p,inverter_rl buck_boost coupled seven_legs,$(PLANT_DIR)/$(p).stim)
PLANTC := $(PYTHON) -m plantc

INVERTER_PWM := index=0.645 frequency=50 phase=14.1 carrier=10e3 dead=1e-6
CHARGER_DUTY := duty=0.42 carrier=20e3 dead=0.5e-6 step=2e-3 duty2=0.43
FULL_SECOND_HZ := 0:80 1:90 2:100 3:110
SEVEN_DEAD := dead=0.5e-6

.PHONY: compiler-test plants plants-full

compiler-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/compiler

$(PLANT_DIR)/%.load: tests/cases/plants/%.yaml $(wildcard tools/plantc/*.py)
	$(PLANTC) compile $< -o $(PLANT_DIR)

$(PLANT_DIR)/inverter_rl.stim: $(PLANT_DIR)/inverter_rl.load
	$(PLANTC) stimulus -o $@ --length 4e-3 --meta $(PLANT_DIR)/inverter_rl.meta.json \
	  --pwm "engine=0 legs=0,1,2 $(INVERTER_PWM)" --inhibit "start=2.5e-3 stop=3.0e-3"

$(PLANT_DIR)/buck_boost.stim: $(PLANT_DIR)/buck_boost.load
	$(PLANTC) stimulus -o $@ --length 4e-3 --meta $(PLANT_DIR)/buck_boost.meta.json \
	  --duty "engine=0 legs=0,1 $(CHARGER_DUTY)" --inhibit "start=3.0e-3 stop=3.3e-3"

$(PLANT_DIR)/coupled.stim: $(PLANT_DIR)/coupled.load
	$(PLANTC) stimulus -o $@ --length 4e-3 --meta $(PLANT_DIR)/coupled.meta.json \
	  --pwm "engine=0 legs=0,1,2 $(INVERTER_PWM)" --duty "engine=1 legs=0,1 $(CHARGER_DUTY)" \
	  --inhibit "start=3.0e-3 stop=3.3e-3"

# Pins 48 to 51 switch at other carriers and duties than pins 12/13, 24/25 and 36/37, and the
# bridges of engines 2 and 3 switch although the plant leaves those engines empty
$(PLANT_DIR)/seven_legs.stim: $(PLANT_DIR)/seven_legs.load
	$(PLANTC) stimulus -o $@ --length 4e-3 --meta $(PLANT_DIR)/seven_legs.meta.json \
	  --pwm "engine=0 legs=0,1,2 $(INVERTER_PWM)" \
	  --duty "engine=0 legs=3 duty=0.6 carrier=25e3 $(SEVEN_DEAD)" --duty "engine=0 legs=4 duty=0.4 carrier=25e3 $(SEVEN_DEAD)" \
	  --duty "engine=0 legs=5 duty=0.35 carrier=40e3 $(SEVEN_DEAD)" --duty "engine=0 legs=6 duty=0.6 carrier=40e3 $(SEVEN_DEAD)" \
	  --pwm "engine=1 legs=0,1,2 index=0.55 frequency=80 phase=15 carrier=12e3 dead=1e-6" \
	  --duty "engine=1 legs=3 duty=0.45 carrier=20e3 $(SEVEN_DEAD)" --duty "engine=1 legs=4 duty=0.6 carrier=20e3 $(SEVEN_DEAD)" \
	  --duty "engine=1 legs=5 duty=0.3 carrier=32e3 $(SEVEN_DEAD)" --duty "engine=1 legs=6 duty=0.55 carrier=32e3 $(SEVEN_DEAD)" \
	  --pwm "engine=2 legs=0,1,2 index=0.6 frequency=60 phase=40 carrier=8e3 dead=1e-6" \
	  --pwm "engine=2 legs=3,4,5 index=0.5 frequency=100 phase=-20 carrier=15e3 dead=1e-6" \
	  --pwm "engine=3 legs=0,1,2 index=0.7 frequency=45 phase=70 carrier=9e3 dead=1e-6" \
	  --pwm "engine=3 legs=3,4,5 index=0.45 frequency=120 phase=10 carrier=11e3 dead=1e-6" \
	  --inhibit "start=2.5e-3 stop=3.0e-3"

$(PLANT_DIR)/full_size.stim: $(PLANT_DIR)/full_size.load
	$(PLANTC) stimulus -o $@ --length 2e-3 --meta $(PLANT_DIR)/full_size.meta.json \
	  $(foreach pair,$(FULL_SECOND_HZ),--pwm "engine=$(word 1,$(subst :, ,$(pair))) legs=0,1,2 $(INVERTER_PWM)" \
	    --pwm "engine=$(word 1,$(subst :, ,$(pair))) legs=3,4,5 index=0.55 frequency=$(word 2,$(subst :, ,$(pair))) phase=15 carrier=10e3 dead=1e-6") \
	  --inhibit "start=1.2e-3 stop=1.5e-3"

plants: $(PLANT_IMAGES) $(PLANT_STIMULI)

# The lifted interface check of the full-size plant takes minutes
plants-full: plants $(PLANT_DIR)/full_size.load $(PLANT_DIR)/full_size.stim

CHECK_TARGETS += compiler-test plants
FULL_TARGETS += plants-full

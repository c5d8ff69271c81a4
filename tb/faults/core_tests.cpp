// Core test sequences, renamed so that the fault wrapper runs them
#define run_test core_run_test
#include "tests.cpp"

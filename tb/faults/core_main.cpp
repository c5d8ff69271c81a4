// Core testbench entry point, renamed
#define main core_main
#include "main.cpp"

# Lane SRAMs drawing far more than the requirements allow

set memory_power(fakeram_256x64) 0.2

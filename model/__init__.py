# Laurel-HRX reference model

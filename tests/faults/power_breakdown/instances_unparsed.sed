# One cell of the power table loses its last field
1000s/\t[^\t]*$//
